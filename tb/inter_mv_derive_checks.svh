// Vector derivation checks
module inter_mv_derive_checks (
  input logic        clk,
  input logic        rst,
  input logic [39:0] port_select,
  input logic        col_rd_req,
  input logic        waiting,
  input logic        blk_valid
);

  logic armed = 1'b0;

  // arm at the first reset, since the select register has no reset of its own
  always @(posedge clk) begin
    if (rst && !armed) begin
      armed <= 1'b1;
      $display("CHECK %m: read-port select one-hot or zero from the end of reset");
      $display("CHECK %m: temporal direct PU in the block register in C6");
    end
  end

  // the read port ORs every selected entry, so two selected entries mix their motion
  a_port_select_onehot : assert property (@(posedge clk) disable iff (rst || !armed)
    $onehot0(port_select))
  else begin
    $display("BENCH FAIL: %m read-port select %h has %0d entries set at %.3f ns",
             port_select, $countones(port_select), $realtime);
    $error("read-port select not one-hot");
  end

  // the collocated read is C1, so the direct vectors load the block register
  // at the end of C5, unless a B-picture PU without collocated motion still
  // waits for its spatial predictors
  a_direct_block_in_c6 : assert property (@(posedge clk) disable iff (rst || !armed)
    $past(col_rd_req, 5) |-> (waiting || $rose(blk_valid)))
  else begin
    $display("BENCH FAIL: %m direct PU read in C1 has no block in C6 at %.3f ns", $realtime);
    $error("direct PU block late");
  end

endmodule

// Lookup time of a temporal-direct PU: every B-picture direct PU, whatever its
// collocated entry holds, and every P-picture skip PU
module inter_direct_lookup_checks (
  input logic         clk,
  input logic         rst,
  input logic         pu_valid,
  input logic         pu_ready,
  input logic [2:0]   pu_mode,
  input logic         block_idle,
  input logic         col_rd_req,
  input logic         col_rd_valid,
  input logic         col_valid,
  input logic         b_picture,
  input logic         lookup_fire
);

  // the requirements' 8 cycles from the input register (C0) end with C8; the
  // design looks up in C7
  localparam int BOUND = 7;
  localparam int REQUIRED = 8;
  // a PU that has not looked up by C63 has stopped
  localparam int LIMIT = 63;

  logic       armed = 1'b0;
  logic       taken_q;
  logic       timing;
  logic       fallback;
  logic [5:0] age;

  always @(posedge clk) begin
    if (rst && !armed) begin
      armed <= 1'b1;
      $display("CHECK %m: temporal-direct PU taken by an idle block looks up by C%0d", BOUND);
      $display("CHECK %m: B-picture direct PU on an intra collocated block printed as the listed miss direct-lookup");
    end
  end

  // C0 is the cycle in which the PU sits in the input register
  always @(posedge clk) begin
    if (rst)
      taken_q <= 1'b0;
    else
      taken_q <= pu_valid & pu_ready & (pu_mode == inter_pkg::MODE_DIRECT);
  end

  // Count from C0 of a PU that the idle block takes into decode in C1, up
  // to its first lookup. A B-picture PU that finds no collocated motion waits
  // for its spatial predictors and misses the requirements' bound: its lookup
  // cycle is printed as the listed miss direct-lookup, and only a PU that
  // never looks up fails the run.
  always @(posedge clk) begin
    if (rst || !armed) begin
      timing   <= 1'b0;
      fallback <= 1'b0;
      age      <= '0;
    end else if (taken_q && block_idle && !timing) begin
      timing   <= 1'b1;
      fallback <= 1'b0;
      age      <= 6'd1;
    end else if (timing) begin
      age <= age + 6'd1;
      if (age == 6'd1 && !col_rd_req) begin
        timing <= 1'b0;
      end else if (lookup_fire) begin
        timing <= 1'b0;
        if (fallback)
          $display("MISS direct-lookup: %m B-picture direct PU on an intra collocated block looks up in C%0d, over the requirements' C%0d, at %.3f ns",
                   age, REQUIRED, $realtime);
      end else if (age == 6'd3 && col_rd_valid && !col_valid && b_picture) begin
        fallback <= 1'b1;
      end else if (!fallback && age >= 6'(BOUND)) begin
        timing <= 1'b0;
        $display("BENCH FAIL: %m temporal direct PU without a lookup by C%0d at %.3f ns", BOUND, $realtime);
        $error("direct PU lookup late");
      end else if (age >= 6'(LIMIT)) begin
        timing <= 1'b0;
        $display("BENCH FAIL: %m direct PU on an intra collocated block without a lookup by C%0d at %.3f ns",
                 LIMIT, $realtime);
        $error("fallback direct PU lookup stopped");
      end
    end
  end

endmodule

bind inter_mv_derive inter_mv_derive_checks u_mv_derive_checks (
  .clk            (clk),
  .rst            (rst),
  .port_select    (port_select_q),
  .col_rd_req     (col_rd_req),
  .waiting        (waiting_q),
  .blk_valid      (blk_valid)
);

bind inter inter_direct_lookup_checks u_direct_lookup_checks (
  .clk          (clk),
  .rst          (rst),
  .pu_valid     (pu_valid),
  .pu_ready     (pu_ready),
  .pu_mode      (pu_data[24:22]),
  .block_idle   (derive_idle & prefetch_idle & fetch_idle & filter_idle),
  .col_rd_req   (col_rd_req),
  .col_rd_valid (col_rd_valid),
  .col_valid    (col_rd_data[47]),
  .b_picture    (cfg.b_picture),
  .lookup_fire  (lookup_fire)
);
