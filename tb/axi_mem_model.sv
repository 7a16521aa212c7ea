// AXI4 read memory model
module axi_mem_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic [39:0]  axi_araddr,
  input  logic [1:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arlock,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  input  logic [3:0]   axi_arqos,
  input  logic         axi_arvalid,
  output logic         axi_arready,

  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  output int           errors
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int COL_MAX = 32768;
  localparam int QUEUE_DEPTH = 16;
  localparam int ID_LIMIT = 8;

  // knobs, set by the testbench before the first reset and never reset here
  int arready_low_pct;
  int rgap_pct;
  int latency_min;
  int latency_max;
  logic switch_ids;

  // collocated region
  logic [39:0] col_base;
  int          col_count;
  logic [63:0] col_entries [COL_MAX];

  // status read by the testbench
  int     outstanding;
  longint last_ar_cycle;
  longint reads_accepted;
  longint beats_sent;
  int     dropped;

  // reads per ID, in request order
  logic [39:0] queue_addr  [4][QUEUE_DEPTH];
  logic [7:0]  queue_len   [4][QUEUE_DEPTH];
  longint      queue_ready [4][QUEUE_DEPTH];
  int          queue_head  [4];
  int          queue_count [4];
  int          queue_beat  [4];
  longint      last_ready  [4];

  longint cycle;
  int     current_id;
  int     previous_id;

  // previous AR sample for the hold checks
  logic        prev_arvalid;
  logic        prev_arready;
  logic [39:0] prev_araddr;
  logic [1:0]  prev_arid;
  logic [7:0]  prev_arlen;

  initial begin
    errors = 0;
    col_base = '0;
    col_count = 0;
    outstanding = 0;
    last_ar_cycle = 0;
    reads_accepted = 0;
    beats_sent = 0;
    dropped = 0;
    cycle = 0;
    current_id = 0;
    previous_id = 0;
    prev_arvalid = 1'b0;
    prev_arready = 1'b0;
    prev_araddr = '0;
    prev_arid = '0;
    prev_arlen = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    for (int id = 0; id < 4; id++) begin
      queue_head[id] = 0;
      queue_count[id] = 0;
      queue_beat[id] = 0;
      last_ready[id] = 0;
    end
  end

  function automatic logic [15:0] hash16(logic [39:0] address);
    logic [31:0] product;
    product = address[32:1] * 32'h9E3779B1;
    return product[31:16];
  endfunction

  // Return col.hex entries inside the collocated region and the hash elsewhere
  function automatic logic [63:0] word_at(logic [39:0] address);
    logic [63:0] word;
    logic [39:0] offset;
    offset = address - col_base;
    if (col_count > 0 && address >= col_base && offset < 40'(col_count) * 40'd8) begin
      word = col_entries[int'(offset >> 3)];
    end else begin
      for (int j = 0; j < 4; j++) begin
        word[16*j +: 16] = hash16(address + 40'(2 * j));
      end
    end
    return word;
  endfunction

  function automatic logic [127:0] beat_at(logic [39:0] address);
    return {word_at(address + 40'd8), word_at(address)};
  endfunction

  task automatic report(string message);
    errors = errors + 1;
    $display("ERROR %.3f ns axi: %s", $realtime, message);
  endtask

  function automatic logic [7:0] expected_len(logic [1:0] id);
    return (id == 2'd1) ? 8'd3 : 8'd7;
  endfunction

  // Check the request fields that the interface fixes
  task automatic check_request();
    if (axi_arid == 2'd3) begin
      report("arid 3 is not used");
    end
    if (axi_arlen != expected_len(axi_arid)) begin
      report($sformatf("arlen %0d on ID %0d, expected %0d", axi_arlen, axi_arid, expected_len(axi_arid)));
    end
    if (axi_arlen == 8'd7 && axi_araddr[6:0] != 7'd0) begin
      report($sformatf("araddr 0x%010x of an 8-beat burst is not 128-byte aligned", axi_araddr));
    end
    if (axi_arlen == 8'd3 && axi_araddr[5:0] != 6'd0) begin
      report($sformatf("araddr 0x%010x of a 4-beat burst is not 64-byte aligned", axi_araddr));
    end
    if (axi_arsize != 3'd4 || axi_arburst != 2'd1) begin
      report($sformatf("arsize %0d arburst %0d, expected 4 and 1", axi_arsize, axi_arburst));
    end
    if (axi_arlock != 1'b0 || axi_arcache != 4'b0011 || axi_arprot != 3'd0 || axi_arqos != 4'd0) begin
      report($sformatf("arlock %0d arcache %0d arprot %0d arqos %0d, expected 0 3 0 0",
                       axi_arlock, axi_arcache, axi_arprot, axi_arqos));
    end
    if (queue_count[axi_arid] >= ID_LIMIT) begin
      report($sformatf("more than %0d reads outstanding on ID %0d", ID_LIMIT, axi_arid));
    end
  endtask

  // Pick the ID of the next beat among the reads whose latency has run out
  function automatic int pick_id();
    int candidates [4];
    int total;
    total = 0;
    for (int id = 0; id < 4; id++) begin
      if (queue_count[id] > 0 && queue_ready[id][queue_head[id]] <= cycle) begin
        candidates[total] = id;
        total = total + 1;
      end
    end
    if (total == 0) begin
      return -1;
    end
    if (switch_ids && total > 1) begin
      for (int k = 0; k < total; k++) begin
        if (candidates[k] != previous_id && $urandom_range(1) == 0) begin
          return candidates[k];
        end
      end
      for (int k = 0; k < total; k++) begin
        if (candidates[k] != previous_id) begin
          return candidates[k];
        end
      end
    end
    return candidates[$urandom_range(total - 1)];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // drop every read, since rst_n is also the link's ARESETn
      if (outstanding > 0) begin
        $display("axi: reset drops %0d outstanding reads", outstanding);
        dropped = dropped + outstanding;
      end
      for (int id = 0; id < 4; id++) begin
        queue_head[id] = 0;
        queue_count[id] = 0;
        queue_beat[id] = 0;
        last_ready[id] = 0;
      end
      outstanding = 0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_arready <= 1'b0;
      prev_arvalid = 1'b0;
    end else if (enable) begin
      cycle = cycle + 1;

      // check that a stalled request holds
      if (prev_arvalid && !prev_arready) begin
        if (!axi_arvalid) begin
          report("arvalid fell before arready");
        end else if (axi_araddr != prev_araddr || axi_arid != prev_arid || axi_arlen != prev_arlen) begin
          report("AR payload changed while arvalid was high and arready low");
        end
      end
      prev_arvalid = axi_arvalid;
      prev_arready = axi_arready;
      prev_araddr = axi_araddr;
      prev_arid = axi_arid;
      prev_arlen = axi_arlen;

      // accept a request
      if (axi_arvalid && axi_arready) begin
        int id;
        int slot;
        longint ready;
        check_request();
        id = int'(axi_arid);
        if (queue_count[id] < QUEUE_DEPTH) begin
          slot = (queue_head[id] + queue_count[id]) % QUEUE_DEPTH;
          ready = cycle + longint'($urandom_range(latency_max, latency_min));
          if (ready < last_ready[id]) begin
            ready = last_ready[id];
          end
          last_ready[id] = ready;
          queue_addr[id][slot] = axi_araddr;
          queue_len[id][slot] = axi_arlen;
          queue_ready[id][slot] = ready;
          queue_count[id] = queue_count[id] + 1;
          outstanding = outstanding + 1;
        end
        last_ar_cycle = cycle;
        reads_accepted = reads_accepted + 1;
      end

      // retire the beat just taken
      if (axi_rvalid && axi_rready) begin
        beats_sent = beats_sent + 1;
        previous_id = current_id;
        if (queue_beat[current_id] == int'(queue_len[current_id][queue_head[current_id]])) begin
          queue_head[current_id] = (queue_head[current_id] + 1) % QUEUE_DEPTH;
          queue_count[current_id] = queue_count[current_id] - 1;
          queue_beat[current_id] = 0;
          outstanding = outstanding - 1;
        end else begin
          queue_beat[current_id] = queue_beat[current_id] + 1;
        end
      end

      // offer the next beat, with random gaps
      if (!axi_rvalid || axi_rready) begin
        int id;
        id = pick_id();
        if (id < 0 || int'($urandom_range(99)) < rgap_pct) begin
          axi_rvalid <= 1'b0;
          axi_rlast <= 1'b0;
        end else begin
          logic [39:0] address;
          address = queue_addr[id][queue_head[id]] + 40'(16 * queue_beat[id]);
          current_id = id;
          axi_rvalid <= 1'b1;
          axi_rdata <= beat_at(address);
          axi_rid <= 2'(id);
          axi_rresp <= 2'd0;
          axi_rlast <= (queue_beat[id] == int'(queue_len[id][queue_head[id]]));
        end
      end

      axi_arready <= (int'($urandom_range(99)) >= arready_low_pct);
    end
  end

endmodule
