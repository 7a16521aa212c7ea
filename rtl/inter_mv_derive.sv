// Motion vector derivation
module inter_mv_derive
  import inter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t        cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        commit_pulse,
  input  logic        fresh,

  // PUs from the input FIFO head
  input  logic        pu_valid,
  output logic        pu_ready,
  input  pu_cmd_t     pu_cmd,

  output logic        pic_started,
  output logic        pic_ended,

  // Collocated store: the LCU entering decode, the three LCUs it can be,
  // and whether each of those is resident
  output logic [11:0]      cur_lcu,
  output logic [2:0][11:0] lcu_choice,
  input  logic [2:0]       col_resident,
  output logic        col_rd_req,
  output logic [6:0]  col_rd_addr,
  // Bits 63:48 of the collocated entry are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] col_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        col_rd_valid,

  // Predicted blocks toward the scheduler
  output logic        blk_valid,
  input  logic        blk_ready,
  output blk_cmd_t    blk,

  // Vector output
  output logic        mv_valid_q,
  input  logic        mv_ready,
  output logic [63:0] mv_data_q,

  output logic        idle
);

  typedef struct packed {
    logic        valid;
    logic [1:0]  refidx;
    logic [15:0] mvy;
    logic [15:0] mvx;
  } list_motion_t;

  typedef struct packed {
    list_motion_t l1;
    list_motion_t l0;
  } motion_t;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_WRITE,
    SEQ_READ,
    SEQ_LAST,
    SEQ_WAIT
  } seq_t;

  // Entry numbers of the neighbor store
  localparam logic [5:0] BASE_COLUMN = 6'd8;
  localparam logic [5:0] BASE_DIAG   = 6'd16;
  localparam logic [5:0] BASE_STRIP  = 6'd30;

  function automatic logic [15:0] clip16(input logic [16:0] value);
    if (!value[16] && value[15])
      return 16'h7FFF;
    else if (value[16] && !value[15])
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // Flatten the configuration tables, so that every simulator can index
  // them by a variable
  logic [119:0] recip_flat;
  logic [71:0]  dist_flat;
  logic [15:0]  refmap_flat;
  logic [14:0]  recip_table  [2][4];
  logic [8:0]   dist_table   [2][4];
  logic [1:0]   refmap_table [2][4];

  assign recip_flat  = cfg.recip;
  assign dist_flat   = cfg.ref_dist;
  assign refmap_flat = cfg.refmap;

  for (genvar l = 0; l < 2; l++) begin : g_list_table
    for (genvar i = 0; i < 4; i++) begin : g_index_table
      assign recip_table[l][i]  = recip_flat[15 * (4 * l + i) +: 15];
      assign dist_table[l][i]   = dist_flat[9 * (4 * l + i) +: 9];
      assign refmap_table[l][i] = refmap_flat[8 * l + 2 * i +: 2];
    end
  end

  // PU intake and LCU tracking
  logic        active_q;
  // The picture start flag is used at intake only
  /* verilator lint_off UNUSEDSIGNAL */
  pu_cmd_t     cmd_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        direct_q;
  logic        direct_b_q;
  logic        intra_q;
  logic        two_q;
  logic        first_q;
  logic        last_q;

  logic        started_q;
  logic [5:0]  lcu_x_q;
  logic [5:0]  lcu_y_q;
  logic [11:0] lcu_index_q;
  logic [11:0] index_right_q;
  logic [11:0] index_down_q;

  logic [5:0]  head_x;
  logic [5:0]  head_y;
  logic        head_direct;
  logic        head_intra;
  logic        head_same;
  logic        head_same_row;
  logic [11:0] head_lcu;
  logic        head_resident;
  logic [11:0] stride_step;
  logic        head_quartered;
  logic [1:0]  quarter_q;
  logic [8:0]  half_size;
  pu_cmd_t     unit_cmd;
  logic        accept;
  logic        new_lcu;
  logic        done;

  assign head_x        = pu_cmd.x8[8:3];
  assign head_y        = pu_cmd.y8[8:3];
  assign head_direct   = pu_cmd.mode == MODE_DIRECT;
  // Mode 7 is not defined; it is taken as intra so that it never stalls
  assign head_intra    = (pu_cmd.mode == MODE_INTRA) | (pu_cmd.mode == 3'd7);
  assign head_same     = started_q & (head_x == lcu_x_q) & (head_y == lcu_y_q);
  assign head_same_row = head_y == lcu_y_q;

  // Index the head's LCU from the running LCU count; the residency of all
  // three choices is looked up in parallel to keep it off the C1 path
  assign lcu_choice[0] = lcu_index_q;
  assign lcu_choice[1] = index_right_q;
  assign lcu_choice[2] = index_down_q;

  always_comb begin
    if (!started_q || head_same) begin
      head_lcu      = lcu_index_q;
      head_resident = col_resident[0];
    end else if (head_same_row) begin
      head_lcu      = index_right_q;
      head_resident = col_resident[1];
    end else begin
      head_lcu      = index_down_q;
      head_resident = col_resident[2];
    end
  end

  assign cur_lcu = pu_valid ? head_lcu : lcu_index_q;

  // Take a square direct PU of 32x32 or 64x64 as four quarters in z-order,
  // each with its own collocated entry, and pop it with the last quarter.
  // The PU is aligned to its size, so a quarter's offset is an OR.
  assign head_quartered = head_direct & (pu_cmd.wlog == pu_cmd.hlog) & pu_cmd.wlog[1];
  assign half_size      = 9'd1 << (pu_cmd.wlog - 2'd1);

  always_comb begin
    unit_cmd = pu_cmd;
    if (head_quartered) begin
      unit_cmd.x8   = pu_cmd.x8 | (quarter_q[0] ? half_size : 9'd0);
      unit_cmd.y8   = pu_cmd.y8 | (quarter_q[1] ? half_size : 9'd0);
      unit_cmd.wlog = pu_cmd.wlog - 2'd1;
      unit_cmd.hlog = pu_cmd.hlog - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      quarter_q <= 2'd0;
    else if (accept && head_quartered)
      quarter_q <= quarter_q + 2'd1;
  end

  // Take one PU or quarter at a time. A direct PU also needs its LCU and the
  // block register, because its temporal vectors go out at a fixed cycle.
  // The picture starts when its first PU leaves the FIFO, so that no commit
  // is taken between the quarters of that PU.
  assign accept = pu_valid & ~active_q & ~commit_pulse & (~pu_cmd.pic_start | fresh)
                  & (~head_direct | (head_resident & ~blk_valid));

  assign pu_ready    = accept & (~head_quartered | (quarter_q == 2'd3));
  assign new_lcu     = ~head_same;
  assign pic_started = pu_ready & pu_cmd.pic_start;

  // Read the collocated entry straight from the head register
  assign col_rd_req  = accept & head_direct;
  assign col_rd_addr = {head_lcu[2:0], unit_cmd.y8[2:1], unit_cmd.x8[2:1]};

  always_ff @(posedge clk) begin
    if (rst)
      active_q <= 1'b0;
    else if (accept)
      active_q <= 1'b1;
    else if (done)
      active_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      cmd_q      <= unit_cmd;
      first_q    <= quarter_q == 2'd0;
      last_q     <= ~head_quartered | (quarter_q == 2'd3);
      direct_q   <= head_direct;
      direct_b_q <= head_direct & cfg.b_picture;
      intra_q    <= head_intra;
      two_q      <= (pu_cmd.mode == MODE_BI) | (pu_cmd.mode == MODE_SYM) | (pu_cmd.mode == MODE_DUAL)
                    | (head_direct & cfg.b_picture);
    end
  end

  // Track the LCU; the index below stays ahead of the current one even
  // for a malformed stream, so that the prefetch never waits on the past
  assign stride_step = (cfg.lcu_stride == 6'd0) ? 12'd1 : {6'd0, cfg.lcu_stride};

  always_ff @(posedge clk) begin
    if (rst) begin
      started_q   <= 1'b0;
      lcu_index_q <= 12'd0;
    end else if (commit_pulse) begin
      started_q   <= 1'b0;
      lcu_index_q <= 12'd0;
    end else if (accept && new_lcu) begin
      started_q   <= 1'b1;
      lcu_index_q <= head_lcu;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && new_lcu) begin
      lcu_x_q       <= head_x;
      lcu_y_q       <= head_y;
      index_right_q <= head_lcu + 12'd1;
      if (!started_q || !head_same_row)
        index_down_q <= head_lcu + stride_step;
      else if (index_down_q <= head_lcu)
        index_down_q <= head_lcu + 12'd1;
    end
  end

  // Neighbor store: the last entry of each row and column of the LCU, the
  // above-left entry of each open corner by diagonal, and the above strip

  motion_t     row_last_q [8];
  motion_t     column_last_q  [8];
  motion_t     diagonal_q    [14];
  motion_t     strip_q   [10];
  logic [3:0]  height_q  [8];
  motion_t     entries   [40];
  logic [39:0] port_select_q;
  logic [$bits(motion_t)-1:0] port_bits;
  motion_t     port_entry;

  for (genvar i = 0; i < 8; i++) begin : g_entry_rows
    assign entries[i]     = row_last_q[i];
    assign entries[8 + i] = column_last_q[i];
  end

  for (genvar i = 0; i < 14; i++) begin : g_entry_diagonal
    assign entries[16 + i] = diagonal_q[i];
  end

  for (genvar i = 0; i < 10; i++) begin : g_entry_strip
    assign entries[30 + i] = strip_q[i];
  end

  // Read port: AND-OR of the entries under a one-hot select register
  always_comb begin
    port_bits = '0;
    for (int i = 0; i < 40; i++)
      port_bits = port_bits | (entries[i] & {$bits(motion_t){port_select_q[i]}});
  end

  assign port_entry = port_bits;

  // PU geometry inside the LCU
  logic [2:0]  pos_x;
  logic [2:0]  pos_y;
  logic [3:0]  right_x;
  logic [3:0]  below_y;
  logic        avail_a;
  logic        avail_b;
  logic        avail_c;
  logic        avail_d;
  logic        c_inside;
  logic        c_decoded;
  logic [5:0]  index_a;
  logic [5:0]  index_b;
  logic [5:0]  index_c;
  logic [5:0]  index_d;
  logic [5:0]  index_cd;
  logic        avail_cd;

  logic [3:0]  head_right;
  logic [3:0]  head_below;
  logic [3:0]  head_whole_right;
  logic [3:0]  right_x_q;
  logic [3:0]  below_y_q;
  logic [3:0]  whole_right_q;
  logic [9:0]  whole_right_x8;

  assign pos_x   = cmd_q.x8[2:0];
  assign pos_y   = cmd_q.y8[2:0];

  // Register the right and bottom edges at intake
  assign head_right       = {1'b0, unit_cmd.x8[2:0]} + (4'd1 << unit_cmd.wlog);
  assign head_below       = {1'b0, unit_cmd.y8[2:0]} + (4'd1 << unit_cmd.hlog);
  assign head_whole_right = {1'b0, pu_cmd.x8[2:0]} + (4'd1 << pu_cmd.wlog);

  always_ff @(posedge clk) begin
    if (accept) begin
      right_x_q     <= head_right;
      below_y_q     <= head_below;
      whole_right_q <= head_whole_right;
    end
  end

  assign right_x = right_x_q;
  assign below_y = below_y_q;

  // Find the neighbors; the row above the LCU comes from the strip. C lies
  // above the right edge of the whole PU, which only the first quarter of a
  // quartered PU looks up.
  assign whole_right_x8 = {1'b0, cmd_q.x8[8:3], 3'd0} + {6'd0, whole_right_q};

  assign avail_a   = cmd_q.x8 != 9'd0;
  assign avail_b   = cmd_q.y8 != 9'd0;
  assign avail_d   = avail_a & avail_b;
  assign c_inside  = avail_b & (whole_right_x8 < cfg.width[12:3]);
  assign c_decoded = (pos_y == 3'd0) | (~whole_right_q[3] & (height_q[whole_right_q[2:0]] >= {1'b0, pos_y}));
  assign avail_c   = c_inside & c_decoded;

  assign index_a  = {3'd0, pos_y};
  assign index_b  = (pos_y == 3'd0) ? BASE_STRIP + 6'd1 + {3'd0, pos_x} : BASE_COLUMN + {3'd0, pos_x};
  assign index_c  = (pos_y == 3'd0) ? BASE_STRIP + 6'd1 + {2'd0, whole_right_q}
                                    : BASE_COLUMN + {3'd0, whole_right_q[2:0]};
  assign index_d  = (pos_y == 3'd0) ? BASE_STRIP + {3'd0, pos_x} : BASE_DIAG + 6'd7 + {3'd0, pos_x} - {3'd0, pos_y};
  assign index_cd = avail_c ? index_c : index_d;
  assign avail_cd = avail_c | avail_d;

  // LCU start: write the previous LCU's bottom row, load the new strip

  seq_t        seq_q;
  seq_t        seq_next;
  logic [2:0]  seq_column_q;
  logic [2:0]  seq_column_next;
  logic [2:0]  seq_last_column_q;
  logic [2:0]  seq_read_q;
  logic [5:0]  return_slot_q;
  logic        seq_hold_q;
  logic        seq_strip_q;
  logic [5:0]  prev_x_q;
  logic [5:0]  strip_x_q;
  logic        seq_busy;
  logic        seq_writing;
  logic        strip_needed;
  logic        hold_last;

  logic        even_req_q;
  logic        even_we;
  logic [7:0]  even_addr;
  logic        odd_req_q;
  logic        odd_we;
  logic [7:0]  odd_addr;
  logic [7:0]  write_addr;
  logic [7:0]  strip_addr;
  logic [127:0] row_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] even_rdata;
  logic [127:0] odd_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        even_rvalid;
  logic        odd_rvalid;

  assign strip_needed = head_y != 6'd0;
  assign hold_last    = started_q & head_same_row & strip_needed;
  assign seq_busy     = seq_q != SEQ_IDLE;
  assign seq_writing  = (seq_q == SEQ_WRITE) | (seq_q == SEQ_LAST);

  // Hold back the last column while the next LCU of the row still has to
  // read it as its above-left neighbor
  always_comb begin
    seq_next = seq_q;
    if (accept && new_lcu) begin
      if (started_q)
        seq_next = SEQ_WRITE;
      else if (strip_needed)
        seq_next = SEQ_READ;
      else
        seq_next = SEQ_IDLE;
    end else begin
      case (seq_q)
        SEQ_WRITE: begin
          if (seq_column_q == seq_last_column_q && seq_strip_q)
            seq_next = SEQ_READ;
          else if (seq_column_q == seq_last_column_q)
            seq_next = SEQ_IDLE;
        end
        SEQ_READ: begin
          if (seq_read_q == 3'd4 && seq_hold_q)
            seq_next = SEQ_LAST;
          else if (seq_read_q == 3'd4)
            seq_next = SEQ_WAIT;
        end
        SEQ_LAST: begin
          seq_next = SEQ_WAIT;
        end
        SEQ_WAIT: begin
          if (return_slot_q[5])
            seq_next = SEQ_IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    seq_column_next = seq_column_q;
    if (accept && new_lcu)
      seq_column_next = 3'd0;
    else if (seq_q == SEQ_READ && seq_read_q == 3'd4)
      seq_column_next = 3'd7;
    else if (seq_q == SEQ_WRITE)
      seq_column_next = seq_column_q + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      seq_q <= SEQ_IDLE;
    else
      seq_q <= seq_next;
  end

  // Every load sets the two high bits of the last column. The reset keeps
  // them flip-flops: with no reset and no initial value, synthesis would tie
  // them to 1, and the netlist could not be proved against this RTL.
  always_ff @(posedge clk) begin
    if (rst)
      seq_last_column_q <= 3'd0;
    else if (accept && new_lcu)
      seq_last_column_q <= hold_last ? 3'd6 : 3'd7;
  end

  always_ff @(posedge clk) begin
    seq_column_q <= seq_column_next;
    if (accept && new_lcu) begin
      seq_read_q        <= 3'd0;
      seq_hold_q        <= hold_last;
      seq_strip_q       <= strip_needed;
      prev_x_q          <= lcu_x_q;
      strip_x_q         <= head_x;
    end else if (seq_q == SEQ_READ) begin
      seq_read_q <= seq_read_q + 3'd1;
    end
  end

  // Request the banks from registers set a cycle ahead, because the
  // wrappers' input registers sit by the macros, far from this control
  always_ff @(posedge clk) begin
    if (rst) begin
      even_req_q <= 1'b0;
      odd_req_q  <= 1'b0;
    end else begin
      even_req_q <= (((seq_next == SEQ_WRITE) | (seq_next == SEQ_LAST)) & ~seq_column_next[0])
                    | (seq_next == SEQ_READ);
      odd_req_q  <= (((seq_next == SEQ_WRITE) | (seq_next == SEQ_LAST)) & seq_column_next[0])
                    | (seq_next == SEQ_READ);
    end
  end

  // Column c of the LCU lives in bank c[0] at entry 4 * lcu_x + c[2:1];
  // the strip reads entries 4 * lcu_x .. + 4 of the even bank and one
  // below that of the odd bank
  assign write_addr = {prev_x_q, seq_column_q[2:1]};
  assign strip_addr = {strip_x_q, 2'd0} + {5'd0, seq_read_q};
  assign row_wdata  = {58'd0, port_entry};

  assign even_we   = seq_writing;
  assign even_addr = seq_writing ? write_addr : strip_addr;
  assign odd_we    = seq_writing;
  assign odd_addr  = seq_writing ? write_addr : strip_addr - 8'd1;

  inter_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_above_even (
    .clk    (clk),
    .rst    (rst),
    .req    (even_req_q),
    .we     (even_we),
    .addr   (even_addr),
    .wdata  (row_wdata),
    .rdata  (even_rdata),
    .rvalid (even_rvalid)
  );

  inter_sram #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_above_odd (
    .clk    (clk),
    .rst    (rst),
    .req    (odd_req_q),
    .we     (odd_we),
    .addr   (odd_addr),
    .wdata  (row_wdata),
    .rdata  (odd_rdata),
    .rvalid (odd_rvalid)
  );

  // Fill the strip as the reads return, both banks together. The slot is
  // one-hot, so that each strip entry's enable is a single gate.
  always_ff @(posedge clk) begin
    if (accept && new_lcu)
      return_slot_q <= 6'd1;
    else if (even_rvalid)
      return_slot_q <= return_slot_q << 1;
  end

  for (genvar j = 0; j < 5; j++) begin : g_strip
    always_ff @(posedge clk) begin
      if (even_rvalid && return_slot_q[j]) begin
        strip_q[2 * j + 1] <= even_rdata[69:0];
        strip_q[2 * j]     <= odd_rdata[69:0];
      end
    end
  end

  // Spatial prediction: read, factor, two scaling stages, predictor, add

  logic        spatial_started_q;
  logic        issuing_q;
  logic        issue_job_q;
  logic [1:0]  issue_n_q;
  logic        spatial_go;
  logic        issue_list;
  list_motion_t issue_motion;
  logic [5:0]  issue_index;
  logic        issue_avail;

  logic        job_list   [2];
  logic [1:0]  job_target [2];
  logic [15:0] job_mvd_x  [2];
  logic [15:0] job_mvd_y  [2];
  logic        is_bi;
  logic        is_sym;
  logic        is_dual;
  logic        two_jobs;

  assign is_bi    = cmd_q.mode == MODE_BI;
  assign is_sym   = cmd_q.mode == MODE_SYM;
  assign is_dual  = cmd_q.mode == MODE_DUAL;
  assign two_jobs = is_bi | direct_q;

  // A direct PU predicts index 0 of both lists, without a difference
  assign job_list[0]   = cmd_q.mode == MODE_L1;
  assign job_list[1]   = 1'b1;
  assign job_target[0] = direct_q ? 2'd0 : cmd_q.ref0;
  assign job_target[1] = direct_q ? 2'd0 : cmd_q.ref1;
  assign job_mvd_x[0]  = direct_q ? 16'd0 : cmd_q.mvd0x;
  assign job_mvd_y[0]  = direct_q ? 16'd0 : cmd_q.mvd0y;
  assign job_mvd_x[1]  = direct_q ? 16'd0 : cmd_q.mvd1x;
  assign job_mvd_y[1]  = direct_q ? 16'd0 : cmd_q.mvd1y;

  // A B-picture direct PU derives its spatial predictors, the fallback for a
  // collocated block without motion, beside its first temporal read
  assign spatial_go = active_q & ~intra_q & ~spatial_started_q & ~seq_busy & (~direct_q | (direct_b_q & first_q));

  // Issue A, B and C (or D) for each list in use
  always_ff @(posedge clk) begin
    if (rst) begin
      issuing_q <= 1'b0;
    end else if (spatial_go) begin
      issuing_q <= 1'b1;
    end else if (issuing_q && issue_n_q == 2'd2 && (issue_job_q || !two_jobs)) begin
      issuing_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      spatial_started_q <= 1'b0;
    else if (spatial_go)
      spatial_started_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (spatial_go) begin
      issue_job_q <= 1'b0;
      issue_n_q   <= 2'd0;
    end else if (issuing_q) begin
      if (issue_n_q == 2'd2) begin
        issue_job_q <= 1'b1;
        issue_n_q   <= 2'd0;
      end else begin
        issue_n_q <= issue_n_q + 2'd1;
      end
    end
  end

  always_comb begin
    case (issue_n_q)
      2'd0: begin
        issue_index = index_a;
        issue_avail = avail_a;
      end
      2'd1: begin
        issue_index = index_b;
        issue_avail = avail_b;
      end
      default: begin
        issue_index = index_cd;
        issue_avail = avail_cd;
      end
    endcase
  end

  // Address stage: register the neighbor's entry number ahead of the read
  logic        a_valid_q;
  logic        a_job_q;
  logic [1:0]  a_n_q;
  logic        a_avail_q;

  always_ff @(posedge clk) begin
    if (rst)
      a_valid_q <= 1'b0;
    else
      a_valid_q <= issuing_q;
  end

  always_ff @(posedge clk) begin
    if (issuing_q) begin
      a_job_q   <= issue_job_q;
      a_n_q     <= issue_n_q;
      a_avail_q <= issue_avail;
    end
  end

  assign issue_list   = job_list[a_job_q];
  assign issue_motion = issue_list ? port_entry.l1 : port_entry.l0;

  // Read stage; look up the reciprocal of the candidate's own reference
  // here, off the factor stage
  logic        r_valid_q;
  logic        r_job_q;
  logic [1:0]  r_n_q;
  logic        r_candidate_q;
  logic        r_match_q;
  logic [14:0] r_recip_q;
  logic [15:0] r_mvx_q;
  logic [15:0] r_mvy_q;
  logic        issue_candidate;
  logic        issue_match;

  assign issue_candidate = a_avail_q & issue_motion.valid;
  assign issue_match     = issue_candidate & (issue_motion.refidx == job_target[a_job_q]);

  always_ff @(posedge clk) begin
    if (rst)
      r_valid_q <= 1'b0;
    else
      r_valid_q <= a_valid_q;
  end

  always_ff @(posedge clk) begin
    if (a_valid_q) begin
      r_job_q       <= a_job_q;
      r_n_q         <= a_n_q;
      r_candidate_q <= issue_candidate;
      r_match_q     <= issue_match;
      r_recip_q     <= recip_table[issue_list][issue_motion.refidx];
      r_mvx_q       <= issue_motion.mvx;
      r_mvy_q       <= issue_motion.mvy;
    end
  end

  // Factor stage, entered by the neighbors, by the second vector of
  // symmetric and dual-hypothesis PUs, and by the collocated entry of a
  // direct PU in C3
  localparam logic [1:0] KIND_NEIGHBOR = 2'd0;
  localparam logic [1:0] KIND_ROUND    = 2'd1;
  localparam logic [1:0] KIND_MIRROR   = 2'd2;
  localparam logic [1:0] KIND_FORWARD  = 2'd3;

  logic        d2_q;
  logic        d3_q;
  logic        d4_q;
  logic        d5_q;
  logic        second_go_q;
  logic [8:0]  job_dist_q [2];
  logic [8:0]  second_dist_q;
  logic [14:0] second_recip_q;
  logic [8:0]  target_dist;
  logic [14:0] source_recip;
  logic [23:0] factor;
  logic [23:0] factor_backward;
  logic [15:0] result0_x_q;
  logic [15:0] result0_y_q;
  logic [15:0] result1_x_q;
  logic [15:0] result1_y_q;

  logic [15:0] col_mvx;
  logic [15:0] col_mvy;
  logic [14:0] col_recip;
  logic        col_valid;

  assign col_mvx   = col_rd_data[15:0];
  assign col_mvy   = col_rd_data[31:16];
  assign col_recip = col_rd_data[46:32];
  assign col_valid = col_rd_data[47];

  // Look up the distances that depend on the PU alone ahead of the factor
  // stage. They settle two cycles after intake, before the first read.
  always_ff @(posedge clk) begin
    job_dist_q[0]  <= dist_table[job_list[0]][job_target[0]];
    job_dist_q[1]  <= dist_table[job_list[1]][job_target[1]];
    second_dist_q  <= is_sym ? dist_table[1][0] : dist_table[0][cmd_q.ref1];
    second_recip_q <= recip_table[0][cmd_q.ref0];
  end

  always_comb begin
    if (d3_q) begin
      target_dist  = dist_table[0][0];
      source_recip = col_recip;
    end else if (second_go_q) begin
      target_dist  = second_dist_q;
      source_recip = second_recip_q;
    end else begin
      target_dist  = job_dist_q[r_job_q];
      source_recip = r_recip_q;
    end
  end

  inter_mv_factor u_factor (
    .distance (target_dist),
    .recip    (source_recip),
    .factor   (factor)
  );

  inter_mv_factor u_factor_backward (
    .distance (dist_table[1][0]),
    .recip    (col_recip),
    .factor   (factor_backward)
  );

  logic        f_valid_q;
  logic        f_second_q;
  logic        f_job_q;
  logic [1:0]  f_n_q;
  logic        f_candidate_q;
  logic        f_match_q;
  logic [15:0] f_mx_q;
  logic [15:0] f_my_q;
  logic [23:0] f_factor_q;
  logic [1:0]  f_kind_q;
  logic [23:0] f_factor_backward_q;
  logic [14:0] f_recip_q;

  always_ff @(posedge clk) begin
    if (rst)
      f_valid_q <= 1'b0;
    else
      f_valid_q <= r_valid_q | second_go_q;
  end

  always_ff @(posedge clk) begin
    if (r_valid_q || second_go_q) begin
      f_second_q    <= second_go_q;
      f_job_q       <= r_job_q;
      f_n_q         <= r_n_q;
      f_candidate_q <= r_candidate_q;
      f_match_q     <= r_match_q;
    end
  end

  // Load the lane operands; a non-candidate scales a zero vector
  always_ff @(posedge clk) begin
    if (d3_q) begin
      f_mx_q     <= col_mvx;
      f_my_q     <= col_mvy;
      f_factor_q <= factor;
      f_kind_q   <= direct_b_q ? KIND_FORWARD : KIND_ROUND;
    end else if (r_valid_q || second_go_q) begin
      f_mx_q     <= second_go_q ? (is_sym ? ~result0_x_q : result0_x_q) : (r_candidate_q ? r_mvx_q : 16'd0);
      f_my_q     <= second_go_q ? (is_sym ? ~result0_y_q : result0_y_q) : (r_candidate_q ? r_mvy_q : 16'd0);
      f_factor_q <= factor;
      f_kind_q   <= second_go_q ? (is_sym ? KIND_MIRROR : KIND_ROUND) : KIND_NEIGHBOR;
    end
  end

  always_ff @(posedge clk) begin
    if (d3_q) begin
      f_factor_backward_q <= factor_backward;
      f_recip_q           <= col_recip;
    end
  end

  // Every scaling is (operand * factor + correction) >> 14 on the signed
  // operand. The correction gives the magnitude rounding of the neighbor
  // rule, the temporal rule and, with the one's complement as operand, the
  // negated results, without an adder after the shift. It enters the lane
  // as three rows (the factor, the reciprocal or its complement, and a
  // constant), so that no adder precedes the lane's carry-save tree.
  localparam logic [40:0] ROUND_HALF = 41'd8192;
  localparam logic [40:0] ROUND_DOWN = 41'd8191;
  localparam logic [40:0] MINUS_ONE  = '1;
  localparam logic [40:0] OVER_ONE   = 41'd16385;

  function automatic logic [2:0][40:0] forward_rows(input logic [1:0] kind, input logic negative,
                                                    input logic [23:0] scale, input logic [14:0] recip);
    logic [2:0][40:0] rows;
    rows = '0;
    case (kind)
      KIND_NEIGHBOR: rows[2] = negative ? ROUND_DOWN : ROUND_HALF;
      KIND_ROUND:    rows[2] = ROUND_HALF;
      KIND_MIRROR: begin
        rows[0] = {17'd0, scale};
        rows[2] = ROUND_DOWN;
      end
      default: begin
        rows[1] = negative ? {26'h3FF_FFFF, ~recip} : {26'd0, recip};
        rows[2] = negative ? OVER_ONE : MINUS_ONE;
      end
    endcase
    return rows;
  endfunction

  function automatic logic [2:0][40:0] backward_rows(input logic negative, input logic [23:0] scale,
                                                     input logic [14:0] recip);
    logic [2:0][40:0] rows;
    rows[0] = {17'd0, scale};
    rows[1] = negative ? {26'd0, recip} : {26'h3FF_FFFF, ~recip};
    rows[2] = negative ? MINUS_ONE : OVER_ONE;
    return rows;
  endfunction

  // Scaling lanes: 0 and 1 serve every scaling, 2 and 3 the backward
  // vector of a B-picture direct PU
  logic [15:0]      lane_operand [4];
  logic [23:0]      lane_factor  [4];
  logic [2:0][40:0] lane_addend  [4];
  logic [15:0]      scaled       [4];

  assign lane_operand[0] = f_mx_q;
  assign lane_operand[1] = f_my_q;
  assign lane_operand[2] = ~f_mx_q;
  assign lane_operand[3] = ~f_my_q;
  assign lane_factor[0]  = f_factor_q;
  assign lane_factor[1]  = f_factor_q;
  assign lane_factor[2]  = f_factor_backward_q;
  assign lane_factor[3]  = f_factor_backward_q;
  assign lane_addend[0]  = forward_rows(f_kind_q, f_mx_q[15], f_factor_q, f_recip_q);
  assign lane_addend[1]  = forward_rows(f_kind_q, f_my_q[15], f_factor_q, f_recip_q);
  assign lane_addend[2]  = backward_rows(f_mx_q[15], f_factor_backward_q, f_recip_q);
  assign lane_addend[3]  = backward_rows(f_my_q[15], f_factor_backward_q, f_recip_q);

  for (genvar k = 0; k < 4; k++) begin : g_lane
    inter_mv_scale u_scale (
      .clk     (clk),
      .operand (lane_operand[k]),
      .factor  (lane_factor[k]),
      .addend  (lane_addend[k]),
      .scaled  (scaled[k])
    );
  end

  logic        s1_valid_q;
  logic        s1_second_q;
  logic        s1_job_q;
  logic [1:0]  s1_n_q;
  logic        s1_candidate_q;
  logic        s1_match_q;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid_q <= 1'b0;
    else
      s1_valid_q <= f_valid_q;
  end

  always_ff @(posedge clk) begin
    s1_second_q    <= f_second_q;
    s1_job_q       <= f_job_q;
    s1_n_q         <= f_n_q;
    s1_candidate_q <= f_candidate_q;
    s1_match_q     <= f_match_q;
  end

  // Collect the three candidates of a list
  logic [15:0] candidate_x_q [3];
  logic [15:0] candidate_y_q [3];
  logic [2:0]  candidate_q;
  logic [2:0]  match_q;
  logic        med_go_q;
  logic        med_job_q;
  logic        candidate_last;

  assign candidate_last = s1_valid_q & ~s1_second_q & (s1_n_q == 2'd2);

  always_ff @(posedge clk) begin
    if (s1_valid_q && !s1_second_q) begin
      candidate_x_q[s1_n_q] <= scaled[0];
      candidate_y_q[s1_n_q] <= scaled[1];
      candidate_q[s1_n_q]   <= s1_candidate_q;
      match_q[s1_n_q]       <= s1_match_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      med_go_q <= 1'b0;
    else
      med_go_q <= candidate_last;
  end

  always_ff @(posedge clk) begin
    if (candidate_last)
      med_job_q <= s1_job_q;
  end

  // Average the two values of one sign when the third has the other strict
  // sign, else the closest pair, taking (a, b), (b, c), (c, a) on a tie.
  // The sum is kept and halved in the add stage.
  function automatic logic [16:0] gap(input logic [15:0] u, input logic [15:0] v);
    logic [16:0] difference;
    difference = {u[15], u} - {v[15], v};
    return difference[16] ? -difference : difference;
  endfunction

  function automatic logic [16:0] pair_of_three(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic        negative_a;
    logic        negative_b;
    logic        negative_c;
    logic        positive_a;
    logic        positive_b;
    logic        positive_c;
    logic [16:0] sum_ab;
    logic [16:0] sum_bc;
    logic [16:0] sum_ca;
    logic [16:0] gap_ab;
    logic [16:0] gap_bc;
    logic [16:0] gap_ca;
    negative_a = a[15];
    negative_b = b[15];
    negative_c = c[15];
    positive_a = ~a[15] & (|a);
    positive_b = ~b[15] & (|b);
    positive_c = ~c[15] & (|c);
    sum_ab = {a[15], a} + {b[15], b};
    sum_bc = {b[15], b} + {c[15], c};
    sum_ca = {c[15], c} + {a[15], a};
    gap_ab = gap(a, b);
    gap_bc = gap(b, c);
    gap_ca = gap(c, a);
    if ((negative_a & positive_b & positive_c) | (positive_a & negative_b & negative_c))
      return sum_bc;
    else if ((negative_b & positive_c & positive_a) | (positive_b & negative_c & negative_a))
      return sum_ca;
    else if ((negative_c & positive_a & positive_b) | (positive_c & negative_a & negative_b))
      return sum_ab;
    else if (gap_ab <= gap_bc && gap_ab <= gap_ca)
      return sum_ab;
    else if (gap_bc <= gap_ca)
      return sum_bc;
    else
      return sum_ca;
  endfunction

  // Pick one neighbor alone, by the PU's shape or as the only candidate,
  // else apply the rule of three; a non-candidate counts as zero
  logic [1:0]  candidate_count;
  logic        vertical;
  logic        first_half;
  logic [1:0]  shape_index;
  logic        shape_hit;
  logic        single;
  logic [1:0]  single_index;
  logic [16:0] pair_x;
  logic [16:0] pair_y;
  logic [16:0] pair_x_q;
  logic [16:0] pair_y_q;
  logic        add_go_q;
  logic        add_job_q;

  assign candidate_count = 2'(candidate_q[0]) + 2'(candidate_q[1]) + 2'(candidate_q[2]);

  assign vertical    = cmd_q.wlog < cmd_q.hlog;
  assign first_half  = vertical ? ~cmd_q.x8[{2'd0, cmd_q.wlog}] : ~cmd_q.y8[{2'd0, cmd_q.hlog}];
  assign shape_index = vertical ? (first_half ? 2'd0 : 2'd2) : (first_half ? 2'd1 : 2'd0);
  assign shape_hit   = ~direct_q & (cmd_q.wlog != cmd_q.hlog) & match_q[shape_index];

  always_comb begin
    if (shape_hit) begin
      single       = 1'b1;
      single_index = shape_index;
    end else begin
      single       = candidate_count == 2'd1;
      single_index = candidate_q[0] ? 2'd0 : (candidate_q[1] ? 2'd1 : 2'd2);
    end
  end

  assign pair_x = single ? {candidate_x_q[single_index], 1'b0}
                         : pair_of_three(candidate_x_q[0], candidate_x_q[1], candidate_x_q[2]);
  assign pair_y = single ? {candidate_y_q[single_index], 1'b0}
                         : pair_of_three(candidate_y_q[0], candidate_y_q[1], candidate_y_q[2]);

  always_ff @(posedge clk) begin
    if (med_go_q) begin
      pair_x_q  <= pair_x;
      pair_y_q  <= pair_y;
      add_job_q <= med_job_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      add_go_q <= 1'b0;
    else
      add_go_q <= med_go_q;
  end

  // Halve the pair toward zero and add the vector difference
  // Bit 0 of the rounded pair is dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] rounded_x;
  logic [16:0] rounded_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] mvp_x;
  logic [15:0] mvp_y;
  logic [15:0] sum_x;
  logic [15:0] sum_y;
  logic        need_second;
  logic        spatial_done;

  assign rounded_x = pair_x_q + {16'd0, pair_x_q[16]};
  assign rounded_y = pair_y_q + {16'd0, pair_y_q[16]};
  assign mvp_x     = rounded_x[16:1];
  assign mvp_y     = rounded_y[16:1];

  assign sum_x       = clip16({mvp_x[15], mvp_x} + {job_mvd_x[add_job_q][15], job_mvd_x[add_job_q]});
  assign sum_y       = clip16({mvp_y[15], mvp_y} + {job_mvd_y[add_job_q][15], job_mvd_y[add_job_q]});
  assign need_second = is_sym | is_dual;

  always_ff @(posedge clk) begin
    if (rst)
      second_go_q <= 1'b0;
    else
      second_go_q <= add_go_q & ~add_job_q & need_second;
  end

  assign spatial_done = (add_go_q & ~direct_q & (add_job_q | (~two_jobs & ~need_second)))
                   | (s1_valid_q & s1_second_q);

  // Temporal direct: C1 read, C2 macro, C3 factors, C4 and C5 scaling,
  // block register in C6
  logic        col_valid_q;
  logic        use_fallback;
  logic        fallback_ready_q;
  logic        waiting_q;
  logic        take_scaled_q;
  logic        take_fallback;
  logic        direct_load;
  logic [15:0] fallback0_x_q;
  logic [15:0] fallback0_y_q;
  logic [15:0] fallback1_x_q;
  logic [15:0] fallback1_y_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_q <= 1'b0;
      d3_q <= 1'b0;
      d4_q <= 1'b0;
      d5_q <= 1'b0;
    end else begin
      d2_q <= col_rd_req;
      d3_q <= d2_q;
      d4_q <= d3_q;
      d5_q <= d4_q;
    end
  end

  always_ff @(posedge clk) begin
    if (d3_q)
      col_valid_q <= col_valid;
  end

  // Keep the spatial predictors of a direct PU for all its quarters
  always_ff @(posedge clk) begin
    if (add_go_q && direct_q && !add_job_q) begin
      fallback0_x_q <= sum_x;
      fallback0_y_q <= sum_y;
    end
    if (add_go_q && direct_q && add_job_q) begin
      fallback1_x_q <= sum_x;
      fallback1_y_q <= sum_y;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (accept && quarter_q == 2'd0))
      fallback_ready_q <= 1'b0;
    else if (add_go_q && direct_q && add_job_q)
      fallback_ready_q <= 1'b1;
  end

  // A B-picture direct PU whose collocated block has no motion takes the
  // spatial predictors, and waits for them when they are still running
  assign use_fallback = direct_b_q & ~col_valid_q;

  // Register the choice of the lanes in C4, so that the scaled vectors
  // pass a single multiplexer into the result and block registers in C5
  always_ff @(posedge clk) begin
    if (rst)
      take_scaled_q <= 1'b0;
    else
      take_scaled_q <= d4_q & ~use_fallback;
  end

  assign take_fallback = (d5_q | waiting_q) & use_fallback & fallback_ready_q;
  assign direct_load   = take_scaled_q | take_fallback;

  always_ff @(posedge clk) begin
    if (rst || accept)
      waiting_q <= 1'b0;
    else if (d5_q && !direct_load)
      waiting_q <= 1'b1;
    else if (direct_load)
      waiting_q <= 1'b0;
  end

  // Results, from the spatial stages or from the direct path
  always_ff @(posedge clk) begin
    if (take_scaled_q) begin
      result0_x_q <= scaled[0];
      result0_y_q <= scaled[1];
    end else if (take_fallback) begin
      result0_x_q <= fallback0_x_q;
      result0_y_q <= fallback0_y_q;
    end else if (add_go_q && !add_job_q && !direct_q) begin
      result0_x_q <= sum_x;
      result0_y_q <= sum_y;
    end
  end

  always_ff @(posedge clk) begin
    if (take_scaled_q) begin
      result1_x_q <= scaled[2];
      result1_y_q <= scaled[3];
    end else if (take_fallback) begin
      result1_x_q <= fallback1_x_q;
      result1_y_q <= fallback1_y_q;
    end else if (s1_valid_q && s1_second_q) begin
      result1_x_q <= scaled[0];
      result1_y_q <= scaled[1];
    end else if (add_go_q && add_job_q && !direct_q) begin
      result1_x_q <= sum_x;
      result1_y_q <= sum_y;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !d3_q || col_rd_valid);
  assert property (@(posedge clk) disable iff (rst) even_rvalid == odd_rvalid);

  // Completion: block, vector words and neighbor store update

  logic        results_q;
  logic        blk_done_q;
  logic [1:0]  words_q;
  logic [1:0]  word_total;
  logic        words_done;
  logic [1:0]  update_step_q;
  logic        update_done_q;
  logic        updating;
  logic        blk_load;

  always_ff @(posedge clk) begin
    if (accept)
      results_q <= head_intra;
    else if (spatial_done || direct_load)
      results_q <= 1'b1;
  end

  // Load the block register
  assign blk_load = direct_load | (active_q & results_q & ~blk_done_q & ~blk_valid);

  always_ff @(posedge clk) begin
    if (accept)
      blk_done_q <= head_intra;
    else if (blk_load)
      blk_done_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      blk_valid <= 1'b0;
    else if (blk_load)
      blk_valid <= 1'b1;
    else if (blk_ready)
      blk_valid <= 1'b0;
  end

  logic        word0_list;
  logic [1:0]  word0_ref;
  logic        word1_list;
  logic [1:0]  word1_ref;

  assign word0_list = cmd_q.mode == MODE_L1;
  assign word0_ref  = (cmd_q.mode == MODE_DIRECT) ? 2'd0 : cmd_q.ref0;
  assign word1_list = ~is_dual;
  assign word1_ref  = (is_bi | is_dual) ? cmd_q.ref1 : 2'd0;

  always_ff @(posedge clk) begin
    if (blk_load) begin
      blk.x8          <= cmd_q.x8;
      blk.y8          <= cmd_q.y8;
      blk.wlog        <= cmd_q.wlog;
      blk.hlog        <= cmd_q.hlog;
      blk.bi          <= two_q;
      blk.hyp0.refbuf <= refmap_table[word0_list][word0_ref];
      blk.hyp0.mvx    <= take_scaled_q ? scaled[0] : (take_fallback ? fallback0_x_q : result0_x_q);
      blk.hyp0.mvy    <= take_scaled_q ? scaled[1] : (take_fallback ? fallback0_y_q : result0_y_q);
      blk.hyp1.refbuf <= refmap_table[word1_list][word1_ref];
      blk.hyp1.mvx    <= take_scaled_q ? scaled[2] : (take_fallback ? fallback1_x_q : result1_x_q);
      blk.hyp1.mvy    <= take_scaled_q ? scaled[3] : (take_fallback ? fallback1_y_q : result1_y_q);
    end
  end

  // Push the vector words, hypothesis 0 first
  logic        word_push;
  logic        word_ready;
  logic        word_hyp;
  logic [63:0] word;
  logic        mv_empty;

  assign word_total = two_q ? 2'd2 : 2'd1;
  assign words_done = words_q == word_total;
  assign word_push  = active_q & results_q & ~words_done;
  assign word_hyp   = words_q[0];

  assign word[15:0]  = intra_q ? 16'd0 : (word_hyp ? result1_x_q : result0_x_q);
  assign word[31:16] = intra_q ? 16'd0 : (word_hyp ? result1_y_q : result0_y_q);
  assign word[33:32] = word_hyp ? word1_ref : (intra_q ? 2'd0 : word0_ref);
  assign word[34]    = word_hyp ? word1_list : word0_list;
  assign word[35]    = word_hyp | ~two_q;
  assign word[36]    = intra_q;
  assign word[37]    = word_hyp;
  assign word[46:38] = cmd_q.x8;
  assign word[55:47] = cmd_q.y8;
  assign word[57:56] = cmd_q.wlog;
  assign word[59:58] = cmd_q.hlog;
  assign word[63:60] = 4'd0;

  always_ff @(posedge clk) begin
    if (accept)
      words_q <= 2'd0;
    else if (word_push && word_ready)
      words_q <= words_q + 2'd1;
  end

  inter_fifo #(
    .WIDTH (64),
    .DEPTH (3)
  ) u_mv_fifo (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (word_push),
    .in_ready  (word_ready),
    .in_data   (word),
    .out_valid (mv_valid_q),
    .out_ready (mv_ready),
    .out_data  (mv_data_q),
    .empty     (mv_empty)
  );

  // Update the neighbor store once the LCU start is over: first the two
  // corners that the PU opens, from the old row and column entries, then
  // its own rows and columns
  motion_t     motion;
  logic        corner_right;
  logic        corner_below;
  logic [3:0]  diagonal_right;
  logic [3:0]  diagonal_below;
  logic [3:0]  below_plus;
  logic [7:0]  column_hit;
  logic [7:0]  row_hit;
  logic [13:0] diagonal_write_q;
  logic [7:0]  column_write_q;
  logic [7:0]  row_write_q;
  logic        height_clear_q;

  // The spatial predictors of a direct PU read the store before its first
  // quarter writes it. Once started, the update runs its three steps
  // through, since nothing makes the store busy again before the PU retires.
  assign updating = active_q & results_q & ~seq_busy & ~update_done_q
                    & (~direct_b_q | ~first_q | fallback_ready_q);

  always_ff @(posedge clk) begin
    if (accept) begin
      update_step_q <= 2'd0;
      update_done_q <= 1'b0;
    end else if (updating) begin
      update_step_q <= update_step_q + 2'd1;
      if (update_step_q == 2'd2)
        update_done_q <= 1'b1;
    end
  end

  assign motion.l0.valid  = ~intra_q & (cmd_q.mode != MODE_L1);
  assign motion.l0.refidx = word0_ref;
  assign motion.l0.mvx    = result0_x_q;
  assign motion.l0.mvy    = result0_y_q;
  assign motion.l1.valid  = (cmd_q.mode == MODE_L1) | is_bi | is_sym | direct_b_q;
  assign motion.l1.refidx = is_bi ? cmd_q.ref1 : ((cmd_q.mode == MODE_L1) ? cmd_q.ref0 : 2'd0);
  assign motion.l1.mvx    = (cmd_q.mode == MODE_L1) ? result0_x_q : result1_x_q;
  assign motion.l1.mvy    = (cmd_q.mode == MODE_L1) ? result0_y_q : result1_y_q;

  assign below_plus   = below_y + 4'd1;
  assign column_hit   = (8'hFF << pos_x) & ~(8'hFF << right_x);
  assign row_hit      = (8'hFF << pos_y) & ~(8'hFF << below_y);
  assign corner_right = (pos_y != 3'd0) & ~right_x[3] & (height_q[right_x[2:0]] >= {1'b0, pos_y});
  // The heights of a new LCU are cleared in the cycle after intake, in
  // which an intra PU can already take step 0, so they read as zero then
  assign corner_below = ~below_y[3] & ((pos_x == 3'd0) | (~height_clear_q & (height_q[pos_x - 3'd1] >= below_plus)));
  assign diagonal_right   = right_x + 4'd7 - {1'b0, pos_y};
  assign diagonal_below   = {1'b0, pos_x} + 4'd7 - below_y;

  // Share the read port between the LCU start, the update and the issue,
  // which never overlap. The entry is chosen a cycle ahead from the next
  // state of its user, and intake comes last, so that the select register
  // sees accept through a single multiplexer. The update reads the row
  // entry in step 1 and the column entry in step 2.
  logic        writing_next;
  logic [2:0]  column_next;
  logic [1:0]  step_next;
  logic [5:0]  held_index;

  assign writing_next = ((seq_q == SEQ_WRITE) & (seq_column_q != seq_last_column_q))
                        | ((seq_q == SEQ_READ) & (seq_read_q == 3'd4) & seq_hold_q);
  assign column_next  = (seq_q == SEQ_WRITE) ? seq_column_q + 3'd1 : 3'd7;
  assign step_next    = updating ? update_step_q + 2'd1 : update_step_q;

  always_comb begin
    if (writing_next)
      held_index = BASE_COLUMN + {3'd0, column_next};
    else if (issuing_q)
      held_index = issue_index;
    else if (step_next == 2'd2)
      held_index = BASE_COLUMN + {2'd0, right_x} - 6'd1;
    else
      held_index = {2'd0, below_y} - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (accept)
      port_select_q <= 40'd1 << BASE_COLUMN;
    else
      port_select_q <= 40'd1 << held_index;
  end

  // Set the write enables of the store one step ahead, because its clock
  // gates sit by the store, far from this control
  always_ff @(posedge clk) begin
    if (rst) begin
      diagonal_write_q <= '0;
      column_write_q   <= '0;
      row_write_q      <= '0;
      height_clear_q   <= 1'b0;
    end else begin
      for (int i = 0; i < 14; i++)
        diagonal_write_q[i] <= (updating & (update_step_q == 2'd0) & corner_below & (diagonal_below == 4'(i)))
                             | (updating & (update_step_q == 2'd1) & corner_right & (diagonal_right == 4'(i)));
      column_write_q <= {8{updating & (update_step_q == 2'd1)}} & column_hit;
      row_write_q    <= {8{updating & (update_step_q == 2'd1)}} & row_hit;
      height_clear_q <= accept & new_lcu;
    end
  end

  for (genvar i = 0; i < 14; i++) begin : g_diagonal
    always_ff @(posedge clk) begin
      if (diagonal_write_q[i])
        diagonal_q[i] <= port_entry;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_field
    always_ff @(posedge clk) begin
      if (column_write_q[i])
        column_last_q[i] <= motion;
      if (row_write_q[i])
        row_last_q[i] <= motion;
    end

    always_ff @(posedge clk) begin
      if (height_clear_q)
        height_q[i] <= 4'd0;
      else if (column_write_q[i])
        height_q[i] <= below_y;
    end
  end

  // Retire the PU
  assign done      = active_q & results_q & blk_done_q & words_done & update_done_q;
  assign pic_ended = done & cmd_q.pic_end & last_q;
  assign idle      = ~active_q & ~blk_valid & mv_empty;

endmodule
