// Top-level testbench of inter
module inter_tb;
  timeunit 1ns;
  timeprecision 1ps;
  /* verilator lint_off ZERODLY */

  // case sizes
  localparam int PU_MAX = 65536;
  localparam int PRED_MAX = 262144;
  localparam int MV_MAX = 131072;
  localparam int APB_MAX = 16384;
  localparam int COL_MAX = 32768;
  localparam int CASE_MAX = 64;

  // timing of the bench
  localparam real    APB_PERIOD = 10.0;
  localparam real    APB_PHASE = 3.217;
  localparam longint STALL_LIMIT = 20000;
  localparam longint QUIET_CYCLES = 400;
  localparam int     DRAIN_CYCLES = 400;
  localparam int     CORE_RESET_CYCLES = 24;
  localparam int     HELD_PU_CYCLES = 64;
  localparam longint DIRECT_BOUND = 10;
  localparam int     WARMUP_PUS = 4;
  localparam int     ERROR_LIMIT = 10;

  // register addresses
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COL_BASE_LOW = 12'h020;
  localparam logic [11:0] COL_BASE_HIGH = 12'h024;

  // clocks and resets
  real  period_ns;
  logic clk;
  logic rst_n;
  logic apb_clk;
  logic apb_rst_n;

  // PU input
  logic         pu_valid;
  logic         pu_ready;
  logic [127:0] pu_data;

  // AXI read
  logic [39:0]  axi_araddr;
  logic [1:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  // outputs
  logic         pred_valid;
  logic         pred_ready;
  logic [127:0] pred_data;
  logic         mv_valid;
  logic         mv_ready;
  logic [63:0]  mv_data;

  // APB
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // test pins
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  inter dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pu_valid    (pu_valid),
    .pu_ready    (pu_ready),
    .pu_data     (pu_data),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arqos   (axi_arqos),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .pred_data   (pred_data),
    .mv_valid    (mv_valid),
    .mv_ready    (mv_ready),
    .mv_data     (mv_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // bench state
  logic   checks_on;
  logic   finished;
  int     errors;
  int     memory_errors;
  int     apb_errors;
  longint cycle;
  longint max_cycles;
  longint last_progress;
  longint last_output_cycle;
  longint memory_transfers;
  string  test;
  string  cases_dir;
  string  case_path;

  axi_mem_model u_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (checks_on),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arqos   (axi_arqos),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .errors      (memory_errors)
  );

  apb_master u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .enable      (checks_on),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .errors      (apb_errors)
  );

  // run knobs
  int     pu_gap_pct;
  int     pu_gap_max;
  int     out_low_pct;
  int     out_stall_pct;
  int     out_stall_len;
  int     measure_modes;
  int     measure_wlog;
  string  figure_name;
  int     figure_limit;

  // segment contents
  int           seg;
  int           seg_total;
  int           apb_total;
  int           pu_total;
  int           pred_total;
  int           mv_total;
  int           col_total;
  logic [63:0]  apb_words [APB_MAX];
  logic [127:0] pu_words [PU_MAX];
  logic [127:0] pred_words [PRED_MAX];
  logic [63:0]  mv_words [MV_MAX];
  int           pred_first [PU_MAX + 1];
  int           mv_first [PU_MAX + 1];
  int           picture_start [PU_MAX];
  logic         hold_pu [PU_MAX];
  longint       first_beat_cycle [PU_MAX];
  logic [31:0]  case_words [CASE_MAX];
  int           case_total;
  logic [63:0]  staging [PRED_MAX];
  logic [63:0]  staging_high [PRED_MAX];

  // figures over all segments
  longint measured_cycles;
  int     measured_blocks;

  // PU feeder
  logic   feed_enable;
  logic   feed_pause;
  logic   feed_valid;
  logic [127:0] feed_data;
  logic   inject_valid;
  int     feed_restart;
  int     feed_restart_seen;
  int     pu_next;
  int     pu_accepted;
  int     pu_gap;

  // output checkers
  int     pred_count;
  int     mv_count;
  int     pred_pu;
  int     out_stall;
  logic   outputs_blocked;

  // program state
  logic   program_idle;
  logic   segment_abort;
  logic   awaiting_commit;
  logic [31:0] config_value [64];
  logic        config_written [64];
  logic        apb_reset_after [APB_MAX];

  // direct PU timing
  int     direct_index;
  logic   direct_waiting;
  longint direct_edge;
  int     direct_checked;

  // protocol monitor history
  logic         prev_rst_n;
  logic         prev_pred_valid;
  logic         prev_pred_ready;
  logic [127:0] prev_pred_data;
  logic         prev_mv_valid;
  logic         prev_mv_ready;
  logic [63:0]  prev_mv_data;

  // clocks
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock with a phase that is not a multiple of the core period
  initial begin
    apb_clk = 1'b0;
    #(APB_PHASE);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reporting
  function automatic int total_errors();
    return errors + memory_errors + apb_errors;
  endfunction

  task automatic report(string message);
    errors = errors + 1;
    if (!finished) begin
      $display("ERROR %.3f ns cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  task automatic finish_run(string reason);
    if (!finished) begin
      finished = 1'b1;
      if (reason.len() > 0) begin
        $display("BENCH FAIL: %s", reason);
      end else if (total_errors() > 0) begin
        $display("BENCH FAIL: %0d errors", total_errors());
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    end
  endtask

  function automatic string state_text();
    return $sformatf("seg%0d PUs %0d/%0d accepted, pred %0d/%0d, mv %0d/%0d, reads outstanding %0d",
                     seg, pu_accepted, pu_total, pred_count, pred_total, mv_count, mv_total,
                     u_memory.outstanding);
  endfunction

  // case files
  function automatic string seg_path(int index, string name);
    return $sformatf("%s/seg%0d/%s", case_path, index, name);
  endfunction

  function automatic logic file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic logic is_hex_digit(byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  // Read one word per line into staging. Blank lines and // or # comments are skipped, anything else fails.
  task automatic read_words(string path, int digits, int limit, output int count);
    int    fd;
    int    line_number;
    string line;
    string text;
    logic [127:0] value;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      finish_run($sformatf("missing case file %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      int first;
      int last;
      line_number = line_number + 1;
      first = 0;
      last = line.len() - 1;
      while (first <= last && (line.getc(first) == " " || line.getc(first) == "\t")) first++;
      while (last >= first && (line.getc(last) == "\n" || line.getc(last) == "\r" ||
                               line.getc(last) == " " || line.getc(last) == "\t")) last--;
      if (last < first) continue;
      text = line.substr(first, last);
      if (text.getc(0) == "#" || (text.len() > 1 && text.getc(0) == "/" && text.getc(1) == "/")) continue;
      for (int k = 0; k < text.len(); k++) begin
        if (!is_hex_digit(text.getc(k))) begin
          $fclose(fd);
          finish_run($sformatf("%s line %0d does not parse: '%s'", path, line_number, text));
          return;
        end
      end
      if (text.len() > digits) begin
        $fclose(fd);
        finish_run($sformatf("%s line %0d has more than %0d digits", path, line_number, digits));
        return;
      end
      if (count >= limit) begin
        $fclose(fd);
        finish_run($sformatf("%s has more than %0d words", path, limit));
        return;
      end
      void'($sscanf(text, "%h", value));
      if (digits > 16) begin
        staging_high[count] = value[127:64];
      end
      staging[count] = value[63:0];
      count = count + 1;
    end
    $fclose(fd);
  endtask

  task automatic read_exact(string path, int digits, int expected, int limit);
    int count;
    if (expected > limit) begin
      finish_run($sformatf("%s: %0d words exceed the bench limit of %0d", path, expected, limit));
      return;
    end
    read_words(path, digits, limit, count);
    if (!finished && count != expected) begin
      finish_run($sformatf("%s holds %0d words, counts.hex gives %0d", path, count, expected));
    end
  endtask

  // Scan the program for the collocated base
  task automatic find_col_base();
    for (int i = 0; i < apb_total; i++) begin
      if (apb_words[i][63:56] == 8'h01 && apb_words[i][43:32] == COL_BASE_LOW) begin
        u_memory.col_base[31:0] = apb_words[i][31:0];
      end
      if (apb_words[i][63:56] == 8'h01 && apb_words[i][43:32] == COL_BASE_HIGH) begin
        u_memory.col_base[39:32] = apb_words[i][7:0];
      end
    end
  endtask

  task automatic load_segment(int index);
    int counts [5];
    int count;
    int beats;
    int words;
    logic [127:0] pu;

    read_words(seg_path(index, "counts.hex"), 8, 5, count);
    if (finished) return;
    if (count != 5) begin
      finish_run($sformatf("%s holds %0d words, expected 5", seg_path(index, "counts.hex"), count));
      return;
    end
    for (int k = 0; k < 5; k++) counts[k] = int'(staging[k][31:0]);
    apb_total = counts[0];
    pu_total = counts[1];
    pred_total = counts[2];
    mv_total = counts[3];
    col_total = counts[4];

    read_exact(seg_path(index, "apb.hex"), 16, apb_total, APB_MAX);
    if (finished) return;
    for (int k = 0; k < apb_total; k++) apb_words[k] = staging[k];

    read_exact(seg_path(index, "pu.hex"), 32, pu_total, PU_MAX);
    if (finished) return;
    for (int k = 0; k < pu_total; k++) pu_words[k] = {staging_high[k], staging[k]};

    read_exact(seg_path(index, "pred.hex"), 32, pred_total, PRED_MAX);
    if (finished) return;
    for (int k = 0; k < pred_total; k++) pred_words[k] = {staging_high[k], staging[k]};

    read_exact(seg_path(index, "mv.hex"), 16, mv_total, MV_MAX);
    if (finished) return;
    for (int k = 0; k < mv_total; k++) mv_words[k] = staging[k];

    if (col_total > 0) begin
      read_exact(seg_path(index, "col.hex"), 16, col_total, COL_MAX);
      if (finished) return;
      for (int k = 0; k < col_total; k++) u_memory.col_entries[k] = staging[k];
    end
    u_memory.col_count = col_total;
    find_col_base();

    // first beat and first word of every PU
    beats = 0;
    for (int i = 0; i < pu_total; i++) begin
      pu = pu_words[i];
      pred_first[i] = beats;
      if (pu[24:22] != 3'd0) begin
        beats = beats + (12 << (int'(pu[19:18]) + int'(pu[21:20])));
      end
      picture_start[i] = (i == 0 || pu[29]) ? i : picture_start[i - 1];
      hold_pu[i] = 1'b0;
      first_beat_cycle[i] = -1;
    end
    pred_first[pu_total] = beats;
    if (beats != pred_total) begin
      finish_run($sformatf("pu.hex gives %0d prediction beats, pred.hex holds %0d", beats, pred_total));
      return;
    end
    words = 0;
    for (int k = 0; k < mv_total; k++) begin
      if (words < pu_total && (k == 0 || mv_words[k - 1][35])) begin
        mv_first[words] = k;
        words = words + 1;
      end
    end
    if (mv_total > 0 && !mv_words[mv_total - 1][35]) begin
      finish_run("the last word of mv.hex has no last flag");
      return;
    end
    if (words != pu_total) begin
      finish_run($sformatf("mv.hex holds words of %0d PUs, pu.hex holds %0d PUs", words, pu_total));
      return;
    end
    mv_first[pu_total] = mv_total;

    $display("seg%0d: %0d APB ops, %0d PUs, %0d prediction beats, %0d vector words, %0d collocated entries at 0x%010x",
             index, apb_total, pu_total, pred_total, mv_total, col_total, u_memory.col_base);
  endtask

  task automatic load_case_words();
    string path;
    path = {case_path, "/case.hex"};
    case_total = 0;
    if (file_exists(path)) begin
      read_words(path, 8, CASE_MAX, case_total);
      for (int k = 0; k < case_total; k++) case_words[k] = staging[k][31:0];
      $display("case.hex: %0d words", case_total);
    end
  endtask

  // knobs of each run
  task automatic configure_run();
    pu_gap_pct = 25;
    pu_gap_max = 4;
    out_low_pct = 20;
    out_stall_pct = 0;
    out_stall_len = 0;
    u_memory.arready_low_pct = 25;
    u_memory.rgap_pct = 25;
    u_memory.latency_min = 8;
    u_memory.latency_max = 60;
    u_memory.switch_ids = 1'b0;
    measure_modes = 0;
    measure_wlog = 1;
    figure_name = "";
    figure_limit = 0;
    case (test)
      "workload", "fill_pass", "dual_sym", "large": begin
        pu_gap_pct = 5;
        pu_gap_max = 2;
        out_low_pct = 3;
        u_memory.arready_low_pct = 5;
        u_memory.rgap_pct = 5;
        u_memory.latency_min = 8;
        u_memory.latency_max = 24;
      end
      "core_reset": begin
        pu_gap_pct = 0;
      end
      "stalls": begin
        pu_gap_pct = 50;
        pu_gap_max = 12;
        out_low_pct = 60;
        out_stall_pct = 2;
        out_stall_len = 40;
        u_memory.arready_low_pct = 60;
        u_memory.rgap_pct = 60;
        u_memory.latency_min = 20;
        u_memory.latency_max = 250;
        u_memory.switch_ids = 1'b1;
      end
      default: ;
    endcase
    case (test)
      "workload": begin
        measure_modes = 1 << 3;
        figure_name = "bi_block_cycles";
      end
      "fill_pass": begin
        measure_modes = (1 << 3) | (1 << 4) | (1 << 5);
        figure_name = "fill_pass_block_cycles";
      end
      "dual_sym": begin
        measure_modes = (1 << 4) | (1 << 5);
        figure_name = "dual_sym_block_cycles";
        figure_limit = 200;
      end
      "large": begin
        measure_modes = (1 << 3) | (1 << 4) | (1 << 5);
        measure_wlog = 2;
        figure_name = "large_unit_cycles";
      end
      default: ;
    endcase
  endtask

  // PU feeder
  // A held PU is sent only into an idle block: earlier outputs complete, no read for a while, program waiting
  function automatic logic block_idle(int index);
    return pred_count == pred_first[index] && mv_count == mv_first[index] &&
           u_memory.outstanding == 0 && (u_memory.cycle - u_memory.last_ar_cycle) >= QUIET_CYCLES &&
           program_idle && !axi_arvalid;
  endfunction

  // The core reset run raises pu_valid inside a cycle to meet pu_ready; that PU is never counted as taken.
  assign pu_valid = feed_valid | inject_valid;
  assign pu_data = inject_valid ? pu_words[pu_next] : feed_data;

  always @(posedge clk) begin
    if (feed_restart != feed_restart_seen) begin
      feed_restart_seen = feed_restart;
      feed_valid <= 1'b0;
      pu_next = 0;
      pu_accepted = 0;
      pu_gap = 0;
    end else if (checks_on && !finished) begin
      if (feed_valid && pu_ready) begin
        if (pu_words[pu_accepted][29]) begin
          $display("seg%0d: PU %0d, the first of a picture, taken at cycle %0d", seg, pu_accepted, cycle);
        end
        if (pu_accepted == direct_index && !direct_waiting) begin
          direct_waiting = 1'b1;
          direct_edge = cycle;
          if (axi_arvalid) begin
            report($sformatf("direct PU %0d: axi_arvalid already high when it was taken", pu_accepted));
          end
        end
        pu_accepted = pu_accepted + 1;
        outputs_blocked = 1'b0;
        last_progress = cycle;
        if (int'($urandom_range(99)) < pu_gap_pct) begin
          pu_gap = 1 + int'($urandom_range(pu_gap_max - 1));
        end
      end
      if (!feed_valid || pu_ready) begin
        if (pu_gap > 0) begin
          pu_gap = pu_gap - 1;
          feed_valid <= 1'b0;
        end else if (feed_enable && !feed_pause && pu_next < pu_total && (!hold_pu[pu_next] || block_idle(pu_next))) begin
          if (hold_pu[pu_next]) begin
            direct_index = pu_next;
            direct_waiting = 1'b0;
          end
          feed_valid <= 1'b1;
          feed_data <= pu_words[pu_next];
          pu_next = pu_next + 1;
        end else begin
          feed_valid <= 1'b0;
        end
      end
    end
  end

  // time the first AR of an idle block after a held direct PU
  always @(posedge clk) begin
    if (checks_on && !finished && direct_waiting) begin
      longint edges;
      edges = cycle - direct_edge - 1;
      if (axi_arvalid && axi_arid != 2'd2) begin
        $display("direct PU %0d: axi_arvalid set %0d clk edges after the PU was taken (bound %0d)",
                 direct_index, edges, DIRECT_BOUND);
        if (edges > DIRECT_BOUND) begin
          report($sformatf("direct PU %0d: first AR after %0d edges, bound %0d", direct_index, edges, DIRECT_BOUND));
        end
        direct_waiting = 1'b0;
        direct_index = -1;
        direct_checked = direct_checked + 1;
      end else if (edges > DIRECT_BOUND) begin
        report($sformatf("direct PU %0d: no luma or chroma AR within %0d clk edges", direct_index, DIRECT_BOUND));
        direct_waiting = 1'b0;
        direct_index = -1;
        direct_checked = direct_checked + 1;
      end
    end
  end

  // output checkers
  function automatic string mv_fields(logic [63:0] word);
    return $sformatf("mv (%0d,%0d) ref %0d list %0d last %0d intra %0d hyp %0d at x8 %0d y8 %0d size %0dx%0d",
                     $signed(word[15:0]), $signed(word[31:16]), word[33:32], word[34], word[35], word[36],
                     word[37], word[46:38], word[55:47], 8 << word[57:56], 8 << word[59:58]);
  endfunction

  always @(posedge clk) begin
    if (checks_on && !finished) begin
      if (pred_valid && pred_ready) begin
        last_progress = cycle;
        last_output_cycle = cycle;
        if (outputs_blocked) begin
          report("prediction beat after the core reset before any PU was taken");
        end else if (pred_count >= pred_total) begin
          report($sformatf("unexpected prediction beat %0d (only %0d expected): %032x", pred_count, pred_total, pred_data));
        end else begin
          while (pred_first[pred_pu + 1] <= pred_count) pred_pu = pred_pu + 1;
          if (pred_first[pred_pu] == pred_count) begin
            first_beat_cycle[pred_pu] = cycle;
          end
          if (pred_data != pred_words[pred_count]) begin
            report($sformatf("prediction beat %0d (PU %0d beat %0d) is %032x, expected %032x",
                             pred_count, pred_pu, pred_count - pred_first[pred_pu], pred_data, pred_words[pred_count]));
          end
        end
        pred_count = pred_count + 1;
      end
      if (mv_valid && mv_ready) begin
        last_progress = cycle;
        last_output_cycle = cycle;
        if (outputs_blocked) begin
          report("vector word after the core reset before any PU was taken");
        end else if (mv_count >= mv_total) begin
          report($sformatf("unexpected vector word %0d (only %0d expected): %016x", mv_count, mv_total, mv_data));
        end else if (mv_data != mv_words[mv_count]) begin
          report($sformatf("vector word %0d is %016x, expected %016x\n  got      %s\n  expected %s",
                           mv_count, mv_data, mv_words[mv_count], mv_fields(mv_data), mv_fields(mv_words[mv_count])));
        end
        mv_count = mv_count + 1;
      end

      // back-pressure, with occasional long stalls
      if (out_stall > 0) begin
        out_stall = out_stall - 1;
      end else if (out_stall_pct > 0 && int'($urandom_range(999)) < 10 * out_stall_pct) begin
        out_stall = out_stall_len;
      end
      pred_ready <= out_stall == 0 && int'($urandom_range(99)) >= out_low_pct;
      mv_ready <= out_stall == 0 && int'($urandom_range(99)) >= out_low_pct;
    end
  end

  // protocol checks of the core domain
  task automatic check_reset_outputs(string when);
    if (pu_ready) report($sformatf("pu_ready high %s", when));
    if (axi_arvalid) report($sformatf("axi_arvalid high %s", when));
    if (axi_rready) report($sformatf("axi_rready high %s", when));
    if (pred_valid) report($sformatf("pred_valid high %s", when));
    if (mv_valid) report($sformatf("mv_valid high %s", when));
  endtask

  always @(posedge clk) begin
    if (checks_on && !finished) begin
      if (!rst_n) begin
        check_reset_outputs("while rst_n is low");
      end else if (prev_rst_n) begin
        if (prev_pred_valid && !prev_pred_ready) begin
          if (!pred_valid) begin
            report("pred_valid fell before pred_ready");
          end else if (pred_data != prev_pred_data) begin
            report("pred_data changed while pred_valid was high and pred_ready low");
          end
        end
        if (prev_mv_valid && !prev_mv_ready) begin
          if (!mv_valid) begin
            report("mv_valid fell before mv_ready");
          end else if (mv_data != prev_mv_data) begin
            report("mv_data changed while mv_valid was high and mv_ready low");
          end
        end
      end
      if (awaiting_commit && pu_ready) begin
        report("pu_ready high after a core reset before a commit was written");
      end
      prev_rst_n = rst_n;
      prev_pred_valid = pred_valid;
      prev_pred_ready = pred_ready;
      prev_pred_data = pred_data;
      prev_mv_valid = mv_valid;
      prev_mv_ready = mv_ready;
      prev_mv_data = mv_data;
    end
  end

  // check that the handshake outputs fall with the reset pin, inside the cycle
  always @(negedge rst_n) begin
    awaiting_commit = 1'b1;
    #0.01;
    if (checks_on) begin
      check_reset_outputs("just after rst_n fell");
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (checks_on && !finished) begin
      if (u_memory.reads_accepted + u_memory.beats_sent != memory_transfers) begin
        memory_transfers = u_memory.reads_accepted + u_memory.beats_sent;
        last_progress = cycle;
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        finish_run($sformatf("watchdog: no progress for %0d cycles (%s)", STALL_LIMIT, state_text()));
      end else if (cycle > max_cycles) begin
        finish_run($sformatf("watchdog: run exceeds %0d cycles (%s)", max_cycles, state_text()));
      end else if (total_errors() >= ERROR_LIMIT) begin
        finish_run($sformatf("stopped after %0d errors (%s)", total_errors(), state_text()));
      end
    end
  end

  // APB program
  function automatic logic [31:0] config_mask(logic [11:0] address);
    case (address)
      12'h008: return 32'h1FFF_1FFF;
      12'h00C: return 32'h0000_0001;
      12'h010: return 32'h01FF_01FF;
      12'h014: return 32'h0000_003F;
      12'h018: return 32'hFFFF_FFFF;
      12'h01C: return 32'h0000_FFFF;
      12'h020: return 32'hFFFF_FF80;
      12'h024: return 32'h0000_00FF;
      default: begin
        if (address >= 12'h040 && address < 12'h060) return address[2] ? 32'h0000_00FF : 32'hFFFF_FF80;
        if (address >= 12'h060 && address < 12'h080) return address[2] ? 32'h0000_00FF : 32'hFFFF_FFC0;
        if (address >= 12'h080 && address < 12'h0C0) return 32'h0000_1FFF;
        return 32'h0;
      end
    endcase
  endfunction

  // The pu_ready check ends when a CTRL write is issued, because a slave may act on any edge of the access.
  task automatic apb_write(logic [11:0] address, logic [31:0] data, output logic error, output logic aborted);
    logic [31:0] unused;
    if (address == CTRL && data[0]) begin
      awaiting_commit = 1'b0;
    end
    u_apb.access(1'b1, address, data, unused, error, aborted);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error, output logic aborted);
    u_apb.access(1'b0, address, 32'h0, data, error, aborted);
  endtask

  task automatic commit_and_wait(int op);
    logic [31:0] status;
    logic error;
    logic aborted;
    int polls;
    apb_write(CTRL, 32'h1, error, aborted);
    if (error) report($sformatf("seg%0d op %0d: CTRL write answered with pslverr", seg, op));
    polls = 0;
    status = 32'h1;
    while (status[0] && !finished) begin
      apb_read(STATUS, status, error, aborted);
      if (error) report($sformatf("seg%0d op %0d: STATUS read answered with pslverr", seg, op));
      polls = polls + 1;
    end
    $display("seg%0d op %0d: commit taken after %0d STATUS reads, cycle %0d", seg, op, polls, cycle);
  endtask

  task automatic run_program();
    logic [63:0] word;
    logic [7:0]  op;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic        error;
    logic        aborted;
    program_idle = 1'b0;
    for (int i = 0; i < apb_total && !finished && !segment_abort; i++) begin
      word = apb_words[i];
      op = word[63:56];
      address = word[43:32];
      data = word[31:0];
      if (op == 8'h00) break;
      case (op)
        8'h01: begin
          apb_write(address, data, error, aborted);
          if (error) report($sformatf("seg%0d op %0d: write of %08x to 0x%03x answered with pslverr", seg, i, data, address));
          if (!error && config_mask(address) != 0) begin
            config_value[address[7:2]] = data;
            config_written[address[7:2]] = 1'b1;
          end
        end
        8'h02: commit_and_wait(i);
        8'h03: begin
          program_idle = 1'b1;
          wait (pu_accepted >= int'(data) || segment_abort || finished);
          program_idle = 1'b0;
        end
        8'h04: begin
          apb_write(address, data, error, aborted);
          if (!error) report($sformatf("seg%0d op %0d: write to 0x%03x during a pending commit was not answered with pslverr", seg, i, address));
        end
        8'h05: begin
          apb_write(CTRL, 32'h1, error, aborted);
          if (error) report($sformatf("seg%0d op %0d: CTRL write answered with pslverr", seg, i));
        end
        8'h06: begin
          apb_read(address, read_data, error, aborted);
          if (error) report($sformatf("seg%0d op %0d: read of 0x%03x answered with pslverr", seg, i, address));
          if (read_data != data) report($sformatf("seg%0d op %0d: 0x%03x reads %08x, expected %08x", seg, i, address, read_data, data));
        end
        default: report($sformatf("seg%0d op %0d: unknown APB op %02x", seg, i, op));
      endcase
      last_progress = cycle;
      if (apb_reset_after[i] && !segment_abort) begin
        apb_reset_event(i);
      end
    end
    program_idle = 1'b1;
  endtask

  // APB reset in the wait state of an access, then an access in the first cycle after it
  task automatic apb_reset_event(int op);
    logic [31:0] status;
    logic [31:0] read_data;
    logic        error;
    logic        aborted;
    logic        pending;
    int          checked;

    apb_read(STATUS, status, error, aborted);
    pending = status[0];
    u_apb.start(1'b0, STATUS, 32'h0);
    wait ((u_apb.state == 2 && u_apb.wait_cycles == 1) || u_apb.response_count == u_apb.command_count);
    #(APB_PERIOD * 0.4);
    apb_rst_n = 1'b0;
    $display("seg%0d op %0d: apb_rst_n asserted in the wait state of a STATUS read at cycle %0d, commit pending %0d",
             seg, op, cycle, pending);
    wait (u_apb.response_count == u_apb.command_count);
    if (!u_apb.response_aborted) begin
      report("the access cut by apb_rst_n was not aborted");
    end
    repeat (3) @(posedge apb_clk);
    #(APB_PERIOD * 0.6);
    apb_rst_n = 1'b1;

    // read back every config register written so far, starting in the first cycle
    checked = 0;
    for (int k = 2; k < 48; k++) begin
      logic [11:0] address;
      address = 12'(k * 4);
      if (config_written[k] && config_mask(address) != 0) begin
        apb_read(address, read_data, error, aborted);
        if (error) report($sformatf("read of 0x%03x after the APB reset answered with pslverr", address));
        if ((read_data & config_mask(address)) != (config_value[k] & config_mask(address))) begin
          report($sformatf("0x%03x reads %08x after the APB reset, written %08x", address, read_data, config_value[k]));
        end
        checked = checked + 1;
      end
    end
    apb_read(STATUS, status, error, aborted);
    if (status[0]) report("STATUS bit 0 (commit pending) still set after the APB reset");
    $display("seg%0d op %0d: %0d config registers kept their values across the APB reset", seg, op, checked);

    // A commit pending at the reset may have been taken or cancelled. The waiting picture tells which:
    // its first vector word appears, or the block goes quiet in front of it.
    if (pending) begin
      int waiting;
      logic taken;
      waiting = -1;
      for (int i = 0; i < pu_total; i++) begin
        if (pu_words[i][29] && mv_count <= mv_first[i]) begin
          waiting = i;
          break;
        end
      end
      taken = 1'b1;
      if (waiting >= 0) begin
        while (!finished) begin
          @(posedge clk);
          if (mv_count > mv_first[waiting]) break;
          if (mv_count == mv_first[waiting] && pred_count == pred_first[waiting] && u_memory.outstanding == 0 &&
              cycle - last_output_cycle >= QUIET_CYCLES) begin
            taken = 1'b0;
            break;
          end
        end
      end
      if (taken) begin
        $display("seg%0d op %0d: the core had taken the commit before the APB reset", seg, op);
      end else begin
        $display("seg%0d op %0d: PU %0d waits, so the APB reset cancelled the commit; writing it again", seg, op, waiting);
        commit_and_wait(op);
      end
    end
  endtask

  // core reset in the middle of a transfer, with reads outstanding
  task automatic core_reset_event();
    int  arm;
    int  select;
    int  tries;
    logic found;
    string pending;
    real edge_time;

    arm = case_total > 0 ? int'(case_words[0]) : pu_total / 2;
    select = case_total > 1 ? int'(case_words[1]) : 3;
    wait (pu_accepted >= arm || finished);

    // starve the PU input so that pu_ready rises while reads are still open
    feed_pause = select[1];

    // look for every selected transfer at once, then for any of them
    found = 1'b0;
    tries = 0;
    while (!found && !finished && tries < 5000) begin
      logic beat_open;
      logic pu_open;
      @(posedge clk);
      edge_time = $realtime;
      #(period_ns * 0.1);
      tries = tries + 1;
      beat_open = axi_rvalid && axi_rready;
      pu_open = pu_ready;
      if (u_memory.outstanding > 0) begin
        if (tries <= 2000) begin
          found = (!select[0] || beat_open) && (!select[1] || pu_open) && (select[1:0] != 0);
        end else begin
          found = (select[0] && beat_open) || (select[1] && pu_open);
        end
      end
    end
    if (!found) begin
      report($sformatf("core reset: no transfer with reads outstanding in 5000 cycles after PU %0d", arm));
    end
    if (found && select[1] && pu_ready && !feed_valid) begin
      #(period_ns * 0.1);
      inject_valid = 1'b1;
    end
    #(period_ns * 0.1);
    pending = "";
    if (axi_rvalid && axi_rready) pending = {pending, " R beat"};
    if (pu_valid && pu_ready) pending = {pending, " PU"};
    if (pred_valid && pred_ready) pending = {pending, " prediction beat"};
    if (mv_valid && mv_ready) pending = {pending, " vector word"};
    #(period_ns * 0.1);
    rst_n = 1'b0;
    segment_abort = 1'b1;
    feed_enable = 1'b0;
    outputs_blocked = 1'b1;
    $display("core reset at cycle %0d, %0.0f%% into the cycle, %0d reads outstanding, open transfers:%s",
             cycle, 100.0 * ($realtime - edge_time) / period_ns, u_memory.outstanding, pending);
    $display("seg%0d: %0d of %0d prediction beats and %0d of %0d vector words were taken before the reset",
             seg, pred_count, pred_total, mv_count, mv_total);
    feed_restart = feed_restart + 1;
    feed_pause = 1'b0;
    #0.02;
    inject_valid = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.65);
    rst_n = 1'b1;
  endtask

  // segments
  task automatic start_segment(int index);
    @(posedge clk);
    #(period_ns * 0.5);
    seg = index;
    load_segment(index);
    pred_count = 0;
    mv_count = 0;
    pred_pu = 0;
    segment_abort = 1'b0;
    direct_index = -1;
    direct_waiting = 1'b0;
    for (int i = 0; i < APB_MAX; i++) apb_reset_after[i] = 1'b0;
    if (test == "direct" && index == 0) begin
      for (int i = 0; i < pu_total; i++) begin
        hold_pu[i] = case_total > 0 ? 1'b0 : (pu_words[i][24:22] == 3'd6 && pu_words[i][29]);
      end
      for (int k = 0; k < case_total; k++) begin
        if (int'(case_words[k]) < pu_total) hold_pu[int'(case_words[k])] = 1'b1;
      end
    end
    if (test == "apb_reset" && index == 0) begin
      if (case_total > 0) begin
        for (int k = 0; k < case_total; k++) begin
          if (int'(case_words[k]) < apb_total) apb_reset_after[int'(case_words[k])] = 1'b1;
        end
      end else begin
        for (int i = 0; i < apb_total; i++) begin
          if (apb_words[i][63:56] == 8'h05) apb_reset_after[i] = 1'b1;
        end
        for (int i = 0; i < apb_total; i++) begin
          if (apb_words[i][63:56] == 8'h03) begin
            apb_reset_after[i] = 1'b1;
            break;
          end
        end
      end
    end
    feed_restart = feed_restart + 1;
    @(posedge clk);
    #(period_ns * 0.5);
  endtask

  task automatic finish_segment();
    wait (finished || (pu_accepted == pu_total && pred_count >= pred_total && mv_count >= mv_total));
    repeat (DRAIN_CYCLES) @(posedge clk);
    for (int k = 0; k < 10 * DRAIN_CYCLES && u_memory.outstanding != 0; k++) @(posedge clk);
    if (finished) return;
    if (pred_count != pred_total) report($sformatf("seg%0d: %0d prediction beats, expected %0d", seg, pred_count, pred_total));
    if (mv_count != mv_total) report($sformatf("seg%0d: %0d vector words, expected %0d", seg, mv_count, mv_total));
    if (u_memory.outstanding != 0) report($sformatf("seg%0d: %0d AXI reads still outstanding at the end", seg, u_memory.outstanding));
    measure_segment();
    feed_enable = 1'b0;
    $display("seg%0d: done at cycle %0d, %0d PUs, %0d prediction beats and %0d vector words checked",
             seg, cycle, pu_accepted, pred_count, mv_count);
  endtask

  // Sum the first-beat spacing of consecutive measured PUs of one picture, after its first few PUs
  function automatic logic measured(int index);
    logic [127:0] pu;
    pu = pu_words[index];
    return measure_modes[int'(pu[24:22])] && int'(pu[19:18]) == measure_wlog && int'(pu[21:20]) == measure_wlog;
  endfunction

  task automatic measure_segment();
    int first;
    int last;
    first = -1;
    last = -1;
    if (measure_modes == 0) return;
    for (int i = 1; i < pu_total; i++) begin
      if (measured(i - 1) && measured(i) && !pu_words[i][29] && i - 1 - picture_start[i] >= WARMUP_PUS &&
          first_beat_cycle[i - 1] >= 0 && first_beat_cycle[i] >= 0) begin
        measured_cycles = measured_cycles + (first_beat_cycle[i] - first_beat_cycle[i - 1]);
        measured_blocks = measured_blocks + 1;
        if (first < 0) first = i - 1;
        last = i;
      end
    end
    if (first >= 0) begin
      $display("seg%0d: steady-state window from the first beat of PU %0d to that of PU %0d", seg, first, last);
    end
  endtask

  // sequencer
  initial begin
    int seed;
    errors = 0;
    finished = 1'b0;
    checks_on = 1'b0;
    cycle = 0;
    last_progress = 0;
    last_output_cycle = 0;
    memory_transfers = 0;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    feed_valid = 1'b0;
    feed_data = '0;
    feed_pause = 1'b0;
    inject_valid = 1'b0;
    pred_ready = 1'b0;
    mv_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    feed_enable = 1'b0;
    feed_restart = 0;
    feed_restart_seen = 0;
    pu_next = 0;
    pu_accepted = 0;
    pu_gap = 0;
    pred_count = 0;
    mv_count = 0;
    pred_pu = 0;
    out_stall = 0;
    outputs_blocked = 1'b0;
    program_idle = 1'b1;
    segment_abort = 1'b0;
    awaiting_commit = 1'b1;
    direct_index = -1;
    direct_waiting = 1'b0;
    direct_edge = 0;
    direct_checked = 0;
    measured_cycles = 0;
    measured_blocks = 0;
    seg = 0;
    pu_total = 0;
    pred_total = 0;
    mv_total = 0;
    prev_rst_n = 1'b0;
    prev_pred_valid = 1'b0;
    prev_pred_ready = 1'b0;
    prev_pred_data = '0;
    prev_mv_valid = 1'b0;
    prev_mv_ready = 1'b0;
    prev_mv_data = '0;
    for (int k = 0; k < 64; k++) begin
      config_value[k] = '0;
      config_written[k] = 1'b0;
    end
    pred_first[0] = 0;
    pred_first[1] = 0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 3000000;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case_path = {cases_dir, "/", test};
    $display("run %s: cases from %s, clk period %.3f ns, apb_clk period %.1f ns", test, case_path, period_ns, APB_PERIOD);

    #0.1;
    configure_run();

    // power-on reset of both domains
    #0.1;
    checks_on = 1'b1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #(period_ns * 0.65);
    rst_n = 1'b1;
    @(posedge apb_clk);
    #(APB_PERIOD * 0.6);
    apb_rst_n = 1'b1;
    last_progress = cycle;

    seg_total = 0;
    while (file_exists(seg_path(seg_total, "counts.hex"))) seg_total = seg_total + 1;
    if (seg_total == 0) begin
      finish_run($sformatf("missing case file %s", seg_path(0, "counts.hex")));
    end
    load_case_words();

    for (int index = 0; index < seg_total && !finished; index++) begin
      start_segment(index);
      if (finished) break;
      if (test == "core_reset" && index == 0 && seg_total > 1) begin
        feed_enable = 1'b1;
        fork
          run_program();
          core_reset_event();
        join
        continue;
      end
      if (test == "core_reset" && index > 0) begin
        // offer the first PU while pu_ready must stay low
        feed_enable = 1'b1;
        repeat (HELD_PU_CYCLES) @(posedge clk);
        if (pu_accepted != 0) report("a PU was taken after the core reset before a commit");
        $display("seg%0d: first PU held for %0d cycles with pu_ready low", index, HELD_PU_CYCLES);
      end
      feed_enable = 1'b1;
      run_program();
      finish_segment();
    end

    if (!finished) begin
      if (test == "core_reset" && seg_total < 2) report("core_reset needs seg0 and seg1");
      if (test == "direct" && direct_checked == 0) report("no direct PU was timed");
      if (measure_modes != 0) begin
        if (measured_blocks == 0) begin
          report("no steady-state window of measured blocks");
        end else begin
          longint figure;
          figure = (measured_cycles + longint'(measured_blocks) - 1) / longint'(measured_blocks);
          $display("%0d blocks measured, %.1f cycles per block", measured_blocks,
                   real'(measured_cycles) / real'(measured_blocks));
          $display("FIGURE %s %0d", figure_name, figure);
          if (figure_limit > 0 && figure > longint'(figure_limit)) begin
            report($sformatf("%0d cycles per block, limit %0d", figure, figure_limit));
          end
        end
      end
      finish_run("");
    end
  end

endmodule
