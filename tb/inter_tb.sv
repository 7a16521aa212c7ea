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
  localparam int CASE_MAX = 2048;
  localparam int RECORD_MAX = 512;
  localparam int HOLD_MAX = 16;
  localparam int GUARD_MAX = 8;

  // timing of the bench
  localparam real    APB_PERIOD = 10.0;
  localparam real    APB_PHASE = 3.217;
  localparam longint STALL_LIMIT = 20000;
  localparam longint QUIET_CYCLES = 400;
  localparam int     DRAIN_CYCLES = 400;
  localparam int     CORE_RESET_CYCLES = 24;
  localparam int     HELD_PU_CYCLES = 64;
  localparam int     INPUT_FULL_CYCLES = 16;
  localparam int     STATUS_SETTLE_CYCLES = 8;
  localparam real    COUNT_CLEAR_NS = 200.0;
  localparam longint SWEEP_QUIET_CYCLES = 40;
  localparam int     SWEEP_STATUS_READS = 400;
  localparam longint SWEEP_READY_CYCLES = 1000;
  localparam int     DIRECT_BOUND = 10;
  localparam int     WARMUP_PUS = 4;

  // record kinds of case.hex
  localparam int IDLE_PU = 1;
  localparam int APB_RESET = 2;
  localparam int CORE_RESET = 3;
  localparam int AXI_TIMING = 4;
  localparam int HELD_BEAT = 5;
  localparam int PU_GATE = 6;
  localparam int AR_GUARD = 7;
  localparam int REPLAY = 8;
  localparam int LINE_READS = 9;
  localparam int PICTURE_BOUNDARY = 10;
  localparam int PAUSED_PU = 11;
  localparam int READY_PATTERN = 12;

  // order of a picture boundary, and the APB reset flag for a commit that the program writes again
  localparam int COMMIT_FIRST = 0;
  localparam int PU_FIRST = 1;
  localparam int PROGRAM_COMMITS = 32'h1_0000;

  // release of a held beat, and its flag
  localparam int AFTER_CYCLES = 0;
  localparam int AFTER_OUTPUTS = 1;
  localparam int AT_RESET = 2;
  localparam int COMMIT_WAITS = 1;

  // patterns that an AXI_TIMING record asks the R channel to show
  localparam int COVER_THREE_IDS = 1;
  localparam int COVER_CHROMA_BURST = 2;
  localparam int COVER_LAST_FIRST_CHROMA = 4;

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
  int     error_limit;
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

  // run knobs, and the AXI presets that a segment without an AXI_TIMING record uses
  int     preset_latency_min;
  int     preset_latency_max;
  int     preset_rgap_pct;
  int     preset_arready_low_pct;
  int     preset_order;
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
  int           hold_bound [PU_MAX];
  logic         pause_pu [PU_MAX];
  int           boundary_order [PU_MAX];
  longint       first_beat_cycle [PU_MAX];
  logic [31:0]  case_words [CASE_MAX];
  int           case_total;
  int           record_total;
  int           record_kind [RECORD_MAX];
  int           record_segment [RECORD_MAX];
  int           record_first [RECORD_MAX];
  int           gate_op [PU_MAX];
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
  int     input_stall;
  longint last_take_cycle;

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
  logic        apb_reset_commits [APB_MAX];

  // core reset of the segment
  int     reset_arm;
  int     reset_select;
  logic   reset_done;
  logic   after_reset;

  // pictures whose last PU was taken since the core reset, and APB resets of the run
  int     pictures_taken;
  int     apb_resets;

  // picture count when the core last entered reset, which STATUS may show for a while after it
  int     count_before_reset;
  real    reset_entry_time;

  // core resets that follow a CTRL write (APB op 0x08) in the segment
  int     sweep_resets;
  int     sweep_lost;
  logic   sweep_released;

  // APB progress, for PUs that wait for a CTRL write
  int     apb_progress;
  logic   commit_open;
  longint commit_write_cycle;

  // CTRL writes of the segment, counted at the picture boundaries and after a cancelled commit
  int     ctrl_writes;
  int     ctrl_writes_at_start;
  int     boundaries_checked;
  int     boundaries_wanted;
  logic   cancel_open;
  int     cancel_ctrl_writes;
  int     cancel_first_word;

  // held beats of the segment, as the bench sees them at the ports
  int     hold_total;
  int     hold_record [HOLD_MAX];
  logic   hold_requested [HOLD_MAX];
  logic   hold_taken [HOLD_MAX];
  logic   hold_guard_failed [HOLD_MAX];
  longint hold_request_cycle [HOLD_MAX];
  longint hold_event_cycle [HOLD_MAX];

  // reads that must not be requested early
  int          guard_total;
  int          guard_reads [GUARD_MAX];
  logic [39:0] guard_low [GUARD_MAX];
  logic [39:0] guard_high [GUARD_MAX];
  int          guard_hits [GUARD_MAX];
  logic        guard_failed [GUARD_MAX];

  // read tracker at the AXI ports, restarted by every core reset
  int          read_open [4];
  int          read_beat [4];
  int          read_head [4];
  logic [39:0] read_address [4][16];
  logic [7:0]  read_len [4][16];
  longint      reads_done;
  longint      beats_taken;
  int          last_beat_id;
  int          last_beat_number;
  int          history_id [6];
  int          history_beat [6];
  bit          requested [longint];
  int          replay_source;
  int          segment_reads [4];
  int          expected_reads [2];

  // return patterns reached in the segment
  int     cover_wanted;
  int     cover_three_ids;
  int     cover_chroma_burst;
  int     cover_last_first_chroma;

  // handshake sequences under the ready patterns, per port (prediction, vector, AR), and the AR history
  longint pattern_start_cycle;
  logic [2:0] valid_history [3];
  logic [2:0] ready_history [3];
  int     pattern_hold_take [3];
  int     pattern_take_hold [3];
  longint segment_memory_reads;
  longint previous_ar_cycle;
  logic [39:0] previous_ar_address;
  logic [1:0]  previous_ar_id;

  // direct PU timing
  int     direct_index;
  int     direct_bound;
  logic   direct_waiting;
  longint direct_edge;
  int     direct_checked;

  // resets as the logic behind the ports sees them: both pin edges act on the second clock edge
  logic         core_sync_first;
  logic         core_sync;
  logic         prev_core_sync;
  logic         core_reset_seen;
  int           core_edges_low;

  // protocol monitor history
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

  always @(posedge clk) begin
    core_sync_first <= rst_n;
    core_sync <= core_sync_first;
    core_edges_low <= rst_n ? 0 : core_edges_low + 1;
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

  // Place col.hex at the first COL_BASE that the segment's program writes. Later pictures may move
  // COL_BASE inside that region.
  task automatic find_col_base();
    logic low_found;
    logic high_found;
    low_found = 1'b0;
    high_found = 1'b0;
    for (int i = 0; i < apb_total; i++) begin
      if (apb_words[i][63:56] == 8'h01 && apb_words[i][43:32] == COL_BASE_LOW && !low_found) begin
        u_memory.col_base[31:0] = apb_words[i][31:0];
        low_found = 1'b1;
      end
      if (apb_words[i][63:56] == 8'h01 && apb_words[i][43:32] == COL_BASE_HIGH && !high_found) begin
        u_memory.col_base[39:32] = apb_words[i][7:0];
        high_found = 1'b1;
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

    // a square skip or direct PU of 32x32 or 64x64 gives the words of its four quarters, each with a last flag
    words = 0;
    for (int i = 0; i < pu_total; i++) begin
      int parts;
      pu = pu_words[i];
      parts = (pu[24:22] == 3'd6 && pu[19:18] == pu[21:20] && pu[19:18] >= 2'd2) ? 4 : 1;
      mv_first[i] = words;
      while (parts > 0 && words < mv_total) begin
        if (mv_words[words][35]) parts = parts - 1;
        words = words + 1;
      end
      if (parts > 0) begin
        finish_run($sformatf("mv.hex ends inside the words of PU %0d of %0d", i, pu_total));
        return;
      end
    end
    if (words != mv_total) begin
      finish_run($sformatf("mv.hex holds %0d words after the last PU's", mv_total - words));
      return;
    end
    mv_first[pu_total] = mv_total;

    $display("seg%0d: %0d APB ops, %0d PUs, %0d prediction beats, %0d vector words, %0d collocated entries at 0x%010x",
             index, apb_total, pu_total, pred_total, mv_total, col_total, u_memory.col_base);
  endtask

  // Each record is a header (kind, segment, argument count) and its arguments
  function automatic int record_length(int kind);
    case (kind)
      APB_RESET, REPLAY, PAUSED_PU: return 1;
      IDLE_PU, CORE_RESET, PU_GATE, LINE_READS, PICTURE_BOUNDARY: return 2;
      AR_GUARD: return 3;
      READY_PATTERN: return 5;
      AXI_TIMING: return 7;
      HELD_BEAT: return 8;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] argument(int record, int index);
    return case_words[record_first[record] + index];
  endfunction

  function automatic int records_of(int kind);
    int count;
    count = 0;
    for (int r = 0; r < record_total; r++) begin
      if (record_kind[r] == kind) count = count + 1;
    end
    return count;
  endfunction

  task automatic load_case_words();
    string path;
    int k;
    path = {case_path, "/case.hex"};
    case_total = 0;
    record_total = 0;
    if (file_exists(path)) begin
      read_words(path, 8, CASE_MAX, case_total);
      for (int i = 0; i < case_total; i++) case_words[i] = staging[i][31:0];
      k = 0;
      while (k < case_total && !finished) begin
        int kind;
        int length;
        kind = int'(case_words[k][31:24]);
        length = int'(case_words[k][7:0]);
        if (record_length(kind) < 0 || length != record_length(kind) || k + length >= case_total ||
            record_total >= RECORD_MAX) begin
          finish_run($sformatf("%s word %0d: record %08x does not parse", path, k, case_words[k]));
          return;
        end
        record_kind[record_total] = kind;
        record_segment[record_total] = int'(case_words[k][23:16]);
        record_first[record_total] = k + 1;
        record_total = record_total + 1;
        k = k + 1 + length;
      end
      $display("case.hex: %0d records", record_total);
    end
  endtask

  // knobs of each run
  task automatic configure_run();
    pu_gap_pct = 25;
    pu_gap_max = 4;
    out_low_pct = 20;
    out_stall_pct = 0;
    out_stall_len = 0;
    preset_arready_low_pct = 25;
    preset_rgap_pct = 25;
    preset_latency_min = 8;
    preset_latency_max = 60;
    preset_order = u_memory.RANDOM_ORDER;
    measure_modes = 0;
    measure_wlog = 1;
    figure_name = "";
    figure_limit = 0;
    case (test)
      "workload", "fill_pass", "dual_sym", "large": begin
        pu_gap_pct = 5;
        pu_gap_max = 2;
        out_low_pct = 3;
        preset_arready_low_pct = 5;
        preset_rgap_pct = 5;
        preset_latency_min = 8;
        preset_latency_max = 24;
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
        preset_arready_low_pct = 60;
        preset_rgap_pct = 60;
        preset_latency_min = 20;
        preset_latency_max = 250;
        preset_order = u_memory.SWITCH_ORDER;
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

  // AXI knobs of a segment: the run's presets, or its AXI_TIMING record
  task automatic apply_timing(int index);
    for (int id = 0; id < 4; id++) begin
      u_memory.latency_min[id] = preset_latency_min;
      u_memory.latency_max[id] = preset_latency_max;
    end
    u_memory.rgap_pct = preset_rgap_pct;
    u_memory.arready_low_pct = preset_arready_low_pct;
    u_memory.order = preset_order;
    cover_wanted = 0;
    for (int r = 0; r < record_total; r++) begin
      if (record_kind[r] == AXI_TIMING && record_segment[r] == index) begin
        for (int id = 0; id < 3; id++) begin
          u_memory.latency_min[id] = int'(argument(r, id) >> 16);
          u_memory.latency_max[id] = int'(argument(r, id) & 32'hFFFF);
        end
        u_memory.rgap_pct = int'(argument(r, 3));
        u_memory.arready_low_pct = int'(argument(r, 4));
        u_memory.order = int'(argument(r, 5));
        cover_wanted = int'(argument(r, 6));
        $display("seg%0d: read latency %0d-%0d, %0d-%0d, %0d-%0d cycles on IDs 0, 1, 2, R gaps %0d%%, AR stalls %0d%%, order %0d",
                 index, u_memory.latency_min[0], u_memory.latency_max[0], u_memory.latency_min[1],
                 u_memory.latency_max[1], u_memory.latency_min[2], u_memory.latency_max[2],
                 u_memory.rgap_pct, u_memory.arready_low_pct, u_memory.order);
      end
    end
    u_memory.clear_order_state();
  endtask

  // PU feeder
  // A held PU is sent only into an idle block: earlier outputs complete, no read for a while, program waiting
  function automatic logic block_idle(int index);
    return pred_count == pred_first[index] && mv_count == mv_first[index] &&
           u_memory.outstanding == 0 && (u_memory.cycle - u_memory.last_ar_cycle) >= QUIET_CYCLES &&
           program_idle && !axi_arvalid;
  endfunction

  // The core reset run raises pu_valid inside a cycle to meet pu_ready with the next PU, and holds it until
  // it is taken or the core is in reset.
  assign pu_valid = feed_valid | inject_valid;
  assign pu_data = inject_valid ? pu_words[pu_next] : feed_data;

  always @(posedge clk) begin
    if (feed_restart != feed_restart_seen) begin
      feed_restart_seen = feed_restart;
      feed_valid <= 1'b0;
      pu_next = 0;
      pu_accepted = 0;
      pu_gap = 0;
      input_stall = 0;
    end else if (checks_on && !finished) begin
      input_stall = (pu_valid && !pu_ready) ? input_stall + 1 : 0;
      if (pu_valid && pu_ready) begin
        if (!rst_n) begin
          $display("seg%0d: PU %0d taken on clk edge %0d after rst_n fell, so the core reset loses it", seg,
                   pu_accepted, core_edges_low + 1);
        end
        if (inject_valid) begin
          inject_valid <= 1'b0;
          pu_next = pu_next + 1;
        end
        if (pu_words[pu_accepted][29]) begin
          $display("seg%0d: PU %0d, the first of a picture, taken at cycle %0d", seg, pu_accepted, cycle);
          check_boundary(pu_accepted);
        end
        if (pu_accepted == direct_index && !direct_waiting) begin
          direct_waiting = 1'b1;
          direct_edge = cycle;
          if (axi_arvalid) begin
            report($sformatf("direct PU %0d: axi_arvalid already high when it was taken", pu_accepted));
          end
        end
        if (pu_words[pu_accepted][30]) pictures_taken = pictures_taken + 1;
        last_take_cycle = cycle;
        pu_accepted = pu_accepted + 1;
        outputs_blocked = 1'b0;
        last_progress = cycle;
        if ((pu_accepted >= pu_total || boundary_order[pu_accepted] < 0) && u_memory.pattern_period == 0 &&
            int'($urandom_range(99)) < pu_gap_pct) begin
          pu_gap = 1 + int'($urandom_range(pu_gap_max - 1));
        end
      end
      if (!feed_valid || pu_ready) begin
        if (pu_gap > 0) begin
          pu_gap = pu_gap - 1;
          feed_valid <= 1'b0;
        end else if (feed_enable && !feed_pause && pu_next < pu_total &&
                     (!(hold_pu[pu_next] || pause_pu[pu_next]) || block_idle(pu_next)) &&
                     apb_progress >= gate_op[pu_next]) begin
          if (hold_pu[pu_next]) begin
            direct_index = pu_next;
            direct_bound = hold_bound[pu_next];
            direct_waiting = 1'b0;
          end
          if (pause_pu[pu_next]) begin
            $display("seg%0d: PU %0d sent into an idle block at cycle %0d, %0d cycles after the last AR", seg, pu_next,
                     cycle, u_memory.cycle - u_memory.last_ar_cycle);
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

  // The first PU of a picture with a boundary record follows the previous PU without a gap and arrives before
  // the picture in front of it has drained, with its commit written before it (COMMIT_FIRST) or after it.
  task automatic check_boundary(int index);
    int order;
    int written;
    order = boundary_order[index];
    written = ctrl_writes - ctrl_writes_at_start;
    ctrl_writes_at_start = ctrl_writes;
    if (order < 0) return;
    boundaries_checked = boundaries_checked + 1;
    $display("seg%0d: PU %0d taken %0d cycles after PU %0d, with %0d prediction beats and %0d vector words of the PUs before it still to come and %0d CTRL writes since the previous picture started",
             seg, index, cycle - last_take_cycle, index - 1, pred_first[index] - pred_count, mv_first[index] - mv_count,
             written);
    if (pred_count >= pred_first[index] && mv_count >= mv_first[index]) begin
      report($sformatf("PU %0d arrived after the picture before it had drained", index));
    end
    if (order == COMMIT_FIRST && written == 0) begin
      report($sformatf("PU %0d arrived before the CTRL write of its commit", index));
    end
    if (order == PU_FIRST && written != 0) begin
      report($sformatf("PU %0d arrived after the CTRL write of its commit", index));
    end
  endtask

  // time the first AR of an idle block after a held direct PU
  always @(posedge clk) begin
    if (checks_on && !finished && direct_waiting) begin
      longint edges;
      edges = cycle - direct_edge - 1;
      if (axi_arvalid && axi_arid != 2'd2) begin
        $display("direct PU %0d: axi_arvalid set %0d clk edges after the PU was taken (bound %0d)",
                 direct_index, edges, direct_bound);
        if (edges > direct_bound) begin
          report($sformatf("direct PU %0d: first AR after %0d edges, bound %0d", direct_index, edges, direct_bound));
        end
        direct_waiting = 1'b0;
        direct_index = -1;
        direct_checked = direct_checked + 1;
      end else if (edges > direct_bound) begin
        report($sformatf("direct PU %0d: no luma or chroma AR within %0d clk edges", direct_index, direct_bound));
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
    if (checks_on && !finished && core_reset_seen) begin
      if (pred_valid) begin
        check_pred_guards();
      end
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
        if (cancel_open && mv_count >= cancel_first_word && ctrl_writes == cancel_ctrl_writes) begin
          report($sformatf("vector word %0d of a picture whose commit the APB reset cancelled, before the next CTRL write",
                           mv_count));
        end
        mv_count = mv_count + 1;
      end
      count_pattern_handshakes();

      // back-pressure, with occasional long stalls, or the fixed patterns of the segment
      if (out_stall > 0) begin
        out_stall = out_stall - 1;
      end else if (out_stall_pct > 0 && int'($urandom_range(999)) < 10 * out_stall_pct) begin
        out_stall = out_stall_len;
      end
      if (u_memory.pattern_period > 0) begin
        pred_ready <= u_memory.pattern_ready(cycle - pattern_start_cycle, 0);
        mv_ready <= u_memory.pattern_ready(cycle - pattern_start_cycle, 1);
      end else begin
        pred_ready <= out_stall == 0 && int'($urandom_range(99)) >= out_low_pct;
        mv_ready <= out_stall == 0 && int'($urandom_range(99)) >= out_low_pct;
      end
    end
  end

  // Count the handshake sequences under the ready patterns. On the output ports: valid high three times with
  // ready 0,1,1 (beat held, taken, next beat taken) or 1,0,1 (taken, next held, taken). The AR port leaves
  // a cycle free after each transfer, so there: an AR held then taken, and an AR taken with arready high
  // on the next edge too, where a repeated AR would be taken.
  task automatic count_pattern_handshakes();
    logic [2:0] valid;
    logic [2:0] ready;
    if (u_memory.pattern_period == 0) return;
    valid = {pred_valid, mv_valid, axi_arvalid};
    ready = {pred_ready, mv_ready, axi_arready};
    for (int port = 0; port < 3; port++) begin
      valid_history[port] = {valid_history[port][1:0], valid[2 - port]};
      ready_history[port] = {ready_history[port][1:0], ready[2 - port]};
      if (port < 2 && valid_history[port] == 3'b111 && ready_history[port] == 3'b011 ||
          port == 2 && valid_history[port][1:0] == 2'b11 && ready_history[port][1:0] == 2'b01) begin
        pattern_hold_take[port] = pattern_hold_take[port] + 1;
      end
      if (port < 2 && valid_history[port] == 3'b111 && ready_history[port] == 3'b101 ||
          port == 2 && valid_history[port][1] && ready_history[port][1:0] == 2'b11) begin
        pattern_take_hold[port] = pattern_take_hold[port] + 1;
      end
    end
  endtask

  // protocol checks of the core domain
  task automatic check_reset_outputs(string when);
    if (pu_ready) report($sformatf("pu_ready high %s", when));
    if (axi_arvalid) report($sformatf("axi_arvalid high %s", when));
    if (axi_rready) report($sformatf("axi_rready high %s", when));
    if (pred_valid) report($sformatf("pred_valid high %s", when));
    if (mv_valid) report($sformatf("mv_valid high %s", when));
  endtask

  // A transfer on one of the two edges after rst_n falls is ordinary. From the edge after the core has
  // entered reset, the bench counts the PUs and pictures again and waits for a commit.
  always @(posedge clk) begin
    if (checks_on && !finished) begin
      if (!core_sync) begin
        if (prev_core_sync) begin
          count_before_reset = pictures_taken;
          reset_entry_time = $realtime;
        end
        check_reset_outputs("while the core is in reset");
        core_reset_seen = 1'b1;
        awaiting_commit = 1'b1;
        pictures_taken = 0;
        outputs_blocked = 1'b1;
      end else if (!rst_n) begin
        if (axi_arvalid) report("axi_arvalid high while rst_n is low");
        if (axi_rready) report("axi_rready high while rst_n is low");
      end
      if (core_sync && prev_core_sync && core_reset_seen) begin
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
      if (core_reset_seen && awaiting_commit && pu_ready) begin
        report("pu_ready high after a core reset before a commit was written");
      end
      prev_core_sync = core_sync;
      prev_pred_valid = pred_valid;
      prev_pred_ready = pred_ready;
      prev_pred_data = pred_data;
      prev_mv_valid = mv_valid;
      prev_mv_ready = mv_ready;
      prev_mv_data = mv_data;
    end
  end

`ifdef BIND_CHECKS
  // Watch the Gray picture count where the APB side samples it. It may change by one bit per clk edge at
  // most, also when the core enters reset, because two-state simulation cannot show the mixed sample that a
  // larger change allows. The first fault fails the run, and the rest are counted.
  logic [7:0] gray_previous;
  logic       gray_armed = 1'b0;
  longint     gray_edges = 0;
  int         gray_faults = 0;

  always @(posedge clk) begin
    logic [7:0] gray;
    if (checks_on && !finished) begin
      gray = dut.u_apb.pic_count_gray;
      if (gray_armed && $countones(gray ^ gray_previous) > 1) begin
        gray_faults = gray_faults + 1;
        if (gray_faults == 1) begin
          report($sformatf("the Gray picture count went from %08b to %08b on one clk edge (core in reset: %0d)",
                           gray_previous, gray, !core_sync));
        end else if (gray_faults <= 5) begin
          $display("Gray picture count from %08b to %08b at cycle %0d (core in reset: %0d)", gray_previous, gray,
                   cycle, !core_sync);
        end
      end
      gray_previous = gray;
      gray_armed = gray_armed | core_reset_seen;
      gray_edges = gray_edges + 1;
    end
  end
`endif

  // Track the reads at the AXI ports: every beat must belong to a read accepted since the last core reset
  function automatic logic [7:0] burst_len(int id);
    return read_len[id][read_head[id]];
  endfunction

  task automatic take_beat();
    int id;
    logic last;
    id = int'(axi_rid);
    last = read_beat[id] == int'(burst_len(id));
    if (axi_rlast != last) begin
      report($sformatf("axi_rlast %0d on beat %0d of a read of ID %0d", axi_rlast, read_beat[id], id));
    end
    for (int k = 0; k < hold_total; k++) begin
      int r;
      r = hold_record[k];
      if (!hold_taken[k] && hold_requested[k] && int'(argument(r, 0)) == id && read_beat[id] == int'(argument(r, 2)) &&
          read_address[id][read_head[id]][31:0] == argument(r, 1)) begin
        held_beat_taken(k);
      end
    end
    for (int k = 5; k > 0; k--) begin
      history_id[k] = history_id[k - 1];
      history_beat[k] = history_beat[k - 1];
    end
    history_id[0] = id;
    history_beat[0] = read_beat[id];
    count_patterns();
    beats_taken = beats_taken + 1;
    last_beat_id = id;
    last_beat_number = read_beat[id];
    if (last) begin
      read_open[id] = read_open[id] - 1;
      read_head[id] = (read_head[id] + 1) % 16;
      read_beat[id] = 0;
      if (id < 2) reads_done = reads_done + 1;
    end else begin
      read_beat[id] = read_beat[id] + 1;
    end
  endtask

  task automatic accept_read();
    int id;
    id = int'(axi_arid);

    // a line is read again only after its earlier read has returned, and no AR is taken twice
    if (id < 2) begin
      for (int k = 0; k < read_open[id]; k++) begin
        if (read_address[id][(read_head[id] + k) % 16] == axi_araddr) begin
          report($sformatf("AR of ID %0d at 0x%010x while a read of that address is outstanding", id, axi_araddr));
        end
      end
    end
    if (previous_ar_cycle == cycle - 1 && previous_ar_id == axi_arid && previous_ar_address == axi_araddr) begin
      report($sformatf("the AR of ID %0d at 0x%010x was taken on two edges in a row", id, axi_araddr));
    end
    previous_ar_cycle = cycle;
    previous_ar_id = axi_arid;
    previous_ar_address = axi_araddr;
    read_address[id][(read_head[id] + read_open[id]) % 16] = axi_araddr;
    read_len[id][(read_head[id] + read_open[id]) % 16] = axi_arlen;
    read_open[id] = read_open[id] + 1;
    segment_reads[id] = segment_reads[id] + 1;
    requested[longint'(seg) << 40 | longint'(axi_araddr)] = 1'b1;
    for (int k = 0; k < hold_total; k++) begin
      int r;
      r = hold_record[k];
      if (!hold_requested[k] && int'(argument(r, 0)) == id && axi_araddr[31:0] == argument(r, 1)) begin
        hold_requested[k] = 1'b1;
        hold_request_cycle[k] = cycle;
        $display("seg%0d: read of ID %0d at 0x%010x requested at cycle %0d, beat %0d will be held",
                 seg, id, axi_araddr, cycle, argument(r, 2));
        break;
      end
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int id = 0; id < 4; id++) begin
        read_open[id] = 0;
        read_beat[id] = 0;
        read_head[id] = 0;
      end
    end else if (checks_on && !finished) begin
      if (axi_rvalid && read_open[axi_rid] == 0) begin
        report($sformatf("R beat on ID %0d, which has no read accepted since the core reset", axi_rid));
      end else if (axi_rvalid && axi_rready) begin
        take_beat();
      end
      if (axi_arvalid) begin
        check_guards();
      end
      if (axi_arvalid && axi_arready) begin
        accept_read();
      end
    end
  end

  // A guarded range may be read only when the given number of luma and chroma reads have returned
  task automatic check_guards();
    for (int g = 0; g < guard_total; g++) begin
      if (axi_araddr >= guard_low[g] && axi_araddr < guard_high[g]) begin
        guard_hits[g] = guard_hits[g] + 1;
        if (reads_done < longint'(guard_reads[g]) && !guard_failed[g]) begin
          guard_failed[g] = 1'b1;
          report($sformatf("AR at 0x%010x with %0d of the %0d earlier luma and chroma reads returned", axi_araddr,
                           reads_done, guard_reads[g]));
        end
      end
    end
  endtask

  // Count the return patterns that an AXI_TIMING record asks for
  task automatic count_patterns();
    if (history_id[2] >= 0 && history_id[0] != history_id[1] && history_id[1] != history_id[2] &&
        history_id[0] != history_id[2]) begin
      cover_three_ids = cover_three_ids + 1;
    end
    if (history_id[5] == 0 && history_beat[5] == 3 && history_id[0] == 0 && history_beat[0] == 4 &&
        history_id[4] == 1 && history_beat[4] == 0 && history_id[3] == 1 && history_beat[3] == 1 &&
        history_id[2] == 1 && history_beat[2] == 2 && history_id[1] == 1 && history_beat[1] == 3) begin
      cover_chroma_burst = cover_chroma_burst + 1;
    end
    if (history_id[2] == 0 && history_beat[2] == 7 && history_id[1] == 0 && history_beat[1] == 0 && history_id[0] == 1) begin
      cover_last_first_chroma = cover_last_first_chroma + 1;
    end
  endtask

  // A held beat is taken: it must have been held, and a flagged one must find its commit still pending
  task automatic held_beat_taken(int k);
    int r;
    logic [31:0] flags;
    r = hold_record[k];
    flags = argument(r, 7);
    hold_taken[k] = 1'b1;
    $display("seg%0d: held beat %0d of the read of ID %0d at 0x%08x taken at cycle %0d", seg, argument(r, 2),
             argument(r, 0), argument(r, 1), cycle);
    if (!u_memory.hold_release[k]) begin
      report($sformatf("held beat %0d of the read at 0x%08x was taken before its release", argument(r, 2), argument(r, 1)));
    end
    if ((flags & COMMIT_WAITS) != 0 && !(commit_open && commit_write_cycle > hold_request_cycle[k])) begin
      report($sformatf("held beat of the read at 0x%08x taken with no commit written after the read", argument(r, 1)));
    end
  endtask

  // Vector word `word` and every prediction beat up to the end of its PU have been taken
  function automatic logic outputs_taken(int word);
    int pu;
    if (word >= mv_total) return 1'b0;
    pu = 0;
    while (mv_first[pu + 1] <= word) pu = pu + 1;
    return mv_count > word && pred_count >= pred_first[pu + 1];
  endfunction

  // Release the held beats
  always @(posedge clk) begin
    if (checks_on && !finished) begin
      for (int k = 0; k < hold_total; k++) begin
        int r;
        r = hold_record[k];
        if (hold_event_cycle[k] < 0 && outputs_taken(int'(argument(r, 5)))) begin
          hold_event_cycle[k] = cycle;
        end
        if (!u_memory.hold_release[k] && u_memory.hold_state[k] == u_memory.HOLD_DUE) begin
          case (int'(argument(r, 3)))
            AFTER_CYCLES: u_memory.hold_release[k] = u_memory.cycle >= u_memory.hold_due_cycle[k] + longint'(argument(r, 4));
            AFTER_OUTPUTS: u_memory.hold_release[k] = hold_event_cycle[k] >= 0 && cycle >= hold_event_cycle[k] + longint'(argument(r, 4));
            default: ;
          endcase
          if (u_memory.hold_release[k] && int'(argument(r, 3)) == AFTER_OUTPUTS) begin
            $display("seg%0d: held beat of the read at 0x%08x released at cycle %0d, %0d cycles after the outputs up to word %0d",
                     seg, argument(r, 1), cycle, cycle - hold_event_cycle[k], argument(r, 5));
          end else if (u_memory.hold_release[k]) begin
            $display("seg%0d: held beat of the read at 0x%08x released at cycle %0d, held %0d cycles", seg, argument(r, 1),
                     cycle, u_memory.cycle - u_memory.hold_due_cycle[k]);
          end
        end
      end
    end
  end

  // A guarded PU offers no prediction beat before its held beat is taken
  task automatic check_pred_guards();
    for (int k = 0; k < hold_total; k++) begin
      int pu;
      pu = int'(argument(hold_record[k], 6));
      if (pu >= 0 && pu < pu_total && !hold_taken[k] && !hold_guard_failed[k] && pred_count >= pred_first[pu]) begin
        hold_guard_failed[k] = 1'b1;
        report($sformatf("pred_valid for PU %0d before the held beat of the read at 0x%08x was taken", pu,
                         argument(hold_record[k], 1)));
      end
    end
  endtask

  // check that the AXI outputs fall with the reset pin, inside the cycle
  always @(negedge rst_n) begin
    #0.01;
    if (checks_on) begin
      if (axi_arvalid) report("axi_arvalid high just after rst_n fell");
      if (axi_rready) report("axi_rready high just after rst_n fell");
    end
  end

  // Sample the handshake outputs just after each edge of their clock and again just before the next one:
  // they change only on an edge, also when a reset pin falls or rises inside the cycle.
  always @(posedge clk) begin
    logic [2:0] settled;
    if (checks_on && !finished) begin
      #(period_ns * 0.05);
      settled = {pu_ready, pred_valid, mv_valid};
      #(period_ns * 0.9);
      if ({pu_ready, pred_valid, mv_valid} != settled) begin
        report($sformatf("pu_ready, pred_valid, mv_valid went from %b to %b inside a clk cycle", settled,
                         {pu_ready, pred_valid, mv_valid}));
      end
    end
  end

  always @(posedge apb_clk) begin
    logic settled;
    if (checks_on && !finished) begin
      #(APB_PERIOD * 0.05);
      settled = apb_pready;
      #(APB_PERIOD * 0.9);
      if (apb_pready != settled) begin
        report($sformatf("apb_pready went from %b to %b inside an apb_clk cycle", settled, apb_pready));
      end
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
      end else if (total_errors() >= error_limit) begin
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
      12'h01C: return 32'h0000_FFFF;
      12'h020: return 32'hFFFF_FF80;
      12'h024: return 32'h0000_00FF;
      default: begin
        if (address >= 12'h040 && address < 12'h060) return address[2] ? 32'h0000_00FF : 32'hFFFF_FF80;
        if (address >= 12'h060 && address < 12'h080) return address[2] ? 32'h0000_00FF : 32'hFFFF_FFC0;
        if (address >= 12'h080 && address < 12'h0A0) return 32'h0000_7FFF;
        if (address >= 12'h0A0 && address < 12'h0C0) return 32'h0000_01FF;
        return 32'h0;
      end
    endcase
  endfunction

  // The pu_ready check ends when a CTRL write is issued, because a slave may act on any edge of the access.
  task automatic apb_write(logic [11:0] address, logic [31:0] data, output logic error, output logic aborted);
    logic [31:0] unused;
    if (address == CTRL && data[0]) begin
      awaiting_commit = 1'b0;
      ctrl_writes = ctrl_writes + 1;
    end
    u_apb.access(1'b1, address, data, unused, error, aborted);
  endtask

  // STATUS bit 0 must stay high while a flagged held read is requested and its held beat not yet taken
  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error, output logic aborted);
    real started;
    started = $realtime;
    u_apb.access(1'b0, address, 32'h0, data, error, aborted);
    if (address == STATUS && !aborted) begin
      check_picture_count(data, started);
    end
    if (address == STATUS && !aborted && !data[0]) begin
      commit_open = 1'b0;
      for (int k = 0; k < hold_total; k++) begin
        logic [31:0] flags;
        flags = argument(hold_record[k], 7);
        if ((flags & COMMIT_WAITS) != 0 && hold_requested[k] && !hold_taken[k] &&
            commit_write_cycle > hold_request_cycle[k] && u_memory.hold_state[k] != u_memory.HOLD_DROPPED) begin
          report($sformatf("STATUS bit 0 low while beat %0d of the read at 0x%08x is still held", argument(hold_record[k], 2),
                           argument(hold_record[k], 1)));
        end
      end
    end
  endtask

  // No picture can have passed vector derivation before its last PU was taken. The synchronizers clear with
  // apb_rst_n, so the count may also read lower, down to 0, for a few cycles after an APB reset. A read that
  // starts within COUNT_CLEAR_NS of the core entering reset may still show the count from before it.
  task automatic check_picture_count(logic [31:0] status, real started);
    int limit;
    limit = pictures_taken;
    if (started < reset_entry_time + COUNT_CLEAR_NS && count_before_reset > limit) begin
      limit = count_before_reset;
    end
    if (limit < 256 && int'(status[15:8]) > limit) begin
      report($sformatf("STATUS counts %0d pictures, only %0d have had their last PU taken since the core reset",
                       status[15:8], limit));
    end
  endtask

  // Once every vector word is out and the synchronizers have settled, the count is exact
  task automatic check_final_count();
    logic [31:0] status;
    logic        error;
    logic        aborted;
    apb_read(STATUS, status, error, aborted);
    if (!aborted && status[15:8] != 8'(pictures_taken)) begin
      report($sformatf("seg%0d: STATUS counts %0d pictures at the end of the segment, %0d were taken since the core reset",
                       seg, status[15:8], pictures_taken));
    end
  endtask

  task automatic commit_and_wait(int op);
    logic [31:0] status;
    logic error;
    logic aborted;
    int polls;
    commit_write_cycle = cycle;
    apb_write(CTRL, 32'h1, error, aborted);
    if (error) report($sformatf("seg%0d op %0d: CTRL write answered with pslverr", seg, op));
    commit_open = 1'b1;
    if (op > apb_progress) apb_progress = op;
    polls = 0;
    status = 32'h1;
    while (status[0] && !finished) begin
      apb_read(STATUS, status, error, aborted);
      if (error) report($sformatf("seg%0d op %0d: STATUS read answered with pslverr", seg, op));
      polls = polls + 1;
    end
    $display("seg%0d op %0d: commit taken after %0d STATUS reads, cycle %0d", seg, op, polls, cycle);
  endtask

  // Commit with a core reset whose pin falls a given time after the CTRL write completes, while the
  // acknowledge may be on its way back. The core must still take the commit and raise pu_ready. STATUS
  // is read throughout, and its picture count may show only the count from before the reset, then 0.
  task automatic commit_with_reset(int op, logic [31:0] data);
    real         delay;
    int          length;
    int          count_old;
    int          reads;
    logic        zero_seen;
    logic [31:0] status;
    logic        error;
    logic        aborted;
    longint      ready_wait;
    delay = real'(data[15:0]) / 1000.0;
    length = int'(data[23:16]);

    // wait for an idle block with every output of the PUs so far taken
    wait (finished || (pred_count >= pred_first[pu_accepted] && mv_count >= mv_first[pu_accepted] &&
          u_memory.outstanding == 0 && !axi_arvalid && u_memory.cycle - u_memory.last_ar_cycle >= SWEEP_QUIET_CYCLES));
    repeat (STATUS_SETTLE_CYCLES) @(posedge apb_clk);
    count_old = pictures_taken % 256;
    apb_read(STATUS, status, error, aborted);
    if (int'(status[15:8]) != count_old || status[0]) begin
      report($sformatf("seg%0d op %0d: STATUS reads %08x before the CTRL write, expected %0d pictures and no commit pending",
                       seg, op, status, count_old));
    end

    // CTRL write, then the reset pin in the background
    sweep_released = 1'b0;
    sweep_resets = sweep_resets + 1;
    commit_write_cycle = cycle;
    apb_write(CTRL, 32'h1, error, aborted);
    if (error) report($sformatf("seg%0d op %0d: CTRL write answered with pslverr", seg, op));
    commit_open = 1'b1;
    fork
      begin
        real phase;
        #(delay);

        // Keep the fall off the rising clk edge, where the bench's own samples would race the reset.
        phase = $realtime - period_ns / 2.0;
        phase = phase - period_ns * $floor(phase / period_ns);
        if (phase < 0.05 || phase > period_ns - 0.05) #0.1;
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #(period_ns * 0.65);
        rst_n = 1'b1;
        wait (core_sync || finished);
        awaiting_commit = 1'b0;
        sweep_released = 1'b1;
      end
    join_none

    // read STATUS until the core is out of reset, the commit is no longer pending and the count is 0
    reads = 0;
    zero_seen = 1'b0;
    status = 32'h1;
    while (!finished && reads < SWEEP_STATUS_READS && !(sweep_released && !status[0] && status[15:8] == 8'd0)) begin
      apb_read(STATUS, status, error, aborted);
      reads = reads + 1;
      if (int'(status[15:8]) != count_old && status[15:8] != 8'd0) begin
        report($sformatf("seg%0d op %0d: STATUS counts %0d pictures around the core reset, %0d before it", seg, op,
                         status[15:8], count_old));
      end else if (zero_seen && int'(status[15:8]) == count_old && count_old != 0) begin
        report($sformatf("seg%0d op %0d: STATUS counts %0d pictures again after it showed 0", seg, op, count_old));
      end
      if (status[15:8] == 8'd0) zero_seen = 1'b1;
    end
    if (!finished && reads >= SWEEP_STATUS_READS) begin
      report($sformatf("seg%0d op %0d: STATUS still reads %08x after %0d reads", seg, op, status, reads));
    end

    // the core must take the commit, or the reset lost it
    ready_wait = cycle;
    while (!finished && !pu_ready && cycle - ready_wait < SWEEP_READY_CYCLES) @(posedge clk);
    if (!finished && !pu_ready) begin
      sweep_lost = sweep_lost + 1;
      $display("seg%0d op %0d: reset %0d, %.3f ns after the CTRL write for %0d cycles, lost the commit: STATUS reads %08x and pu_ready is low %0d cycles later; writing CTRL again",
               seg, op, sweep_resets, delay, length, status, SWEEP_READY_CYCLES);
      commit_and_wait(op);
      ready_wait = cycle;
      while (!finished && !pu_ready && cycle - ready_wait < SWEEP_READY_CYCLES) @(posedge clk);
      if (!pu_ready) report($sformatf("seg%0d op %0d: pu_ready low after the second CTRL write", seg, op));
    end else if (!finished) begin
      $display("seg%0d op %0d: reset %0d, %.3f ns after the CTRL write for %0d cycles: %0d STATUS reads, counts %0d then 0, pu_ready at cycle %0d",
               seg, op, sweep_resets, delay, length, reads, count_old, cycle);
    end
    commit_open = 1'b0;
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
        8'h08: commit_with_reset(i, data);
        8'h07: begin
          program_idle = 1'b1;
          wait (mv_count >= int'(data[31:16]) || segment_abort || finished);
          while (!finished && !segment_abort && address != 0 && (u_memory.outstanding != 0 || axi_arvalid ||
                 u_memory.cycle - u_memory.last_ar_cycle < longint'(address))) begin
            @(posedge clk);
          end
          program_idle = 1'b0;
          repeat (STATUS_SETTLE_CYCLES) @(posedge apb_clk);
          apb_read(STATUS, read_data, error, aborted);
          if (error) report($sformatf("seg%0d op %0d: STATUS read answered with pslverr", seg, i));
          $display("seg%0d op %0d: STATUS reads %08x after %0d vector words, cycle %0d", seg, i, read_data, mv_count, cycle);
          if ((read_data & 32'h0000_FF01) != (data & 32'h0000_FF01)) begin
            report($sformatf("seg%0d op %0d: STATUS reads %0d pictures and commit pending %0d, expected %0d and %0d", seg, i,
                             read_data[15:8], read_data[0], data[15:8], data[0]));
          end
        end
        default: report($sformatf("seg%0d op %0d: unknown APB op %02x", seg, i, op));
      endcase
      last_progress = cycle;
      if (i > apb_progress) apb_progress = i;
      if (apb_reset_after[i] && !segment_abort) begin
        apb_reset_event(i, apb_reset_commits[i]);
      end
    end
    program_idle = 1'b1;
  endtask

  // APB reset inside a STATUS read, then an access in the first cycle after it. The reset falls in the
  // last access cycle, the wait state or the setup cycle of the read, in turn. The read then ends on the
  // first or second apb_clk edge after the fall, or is aborted because the slave is in reset by then.
  task automatic apb_reset_event(int op, logic program_commits);
    logic [31:0] status;
    logic [31:0] read_data;
    logic        error;
    logic        aborted;
    logic        pending;
    int          checked;
    int          placement;
    int          waiting;
    real         read_start;
    string       phase [3];

    phase[0] = "last access";
    phase[1] = "wait-state";
    phase[2] = "setup";
    placement = apb_resets % 3;
    apb_read(STATUS, status, error, aborted);
    pending = status[0];
    if (program_commits && !pending) begin
      report($sformatf("seg%0d op %0d: no commit pending for the APB reset to cancel", seg, op));
    end
    waiting = -1;
    for (int i = 0; i < pu_total; i++) begin
      if (pu_words[i][29] && mv_count <= mv_first[i]) begin
        waiting = i;
        break;
      end
    end

    read_start = $realtime;
    u_apb.start(1'b0, STATUS, 32'h0);
    case (placement)
      0: wait ((u_apb.state == 2 && u_apb.wait_cycles == 1) || u_apb.response_count == u_apb.command_count);
      1: wait ((u_apb.state == 2 && u_apb.wait_cycles == 0) || u_apb.response_count == u_apb.command_count);
      default: wait (u_apb.state == 1 || u_apb.response_count == u_apb.command_count);
    endcase
    #(APB_PERIOD * 0.4);
    apb_rst_n = 1'b0;
    $display("seg%0d op %0d: apb_rst_n asserted in the %s cycle of a STATUS read at cycle %0d, commit pending %0d",
             seg, op, phase[placement], cycle, pending);
    wait (u_apb.response_count == u_apb.command_count);
    if (placement < 2 && u_apb.response_aborted) begin
      report($sformatf("the STATUS read that ends on apb_clk edge %0d after apb_rst_n fell was aborted", placement + 1));
    end else if (placement < 2) begin
      check_picture_count(u_apb.response_data, read_start);
    end
    if (placement == 2 && !u_apb.response_aborted) begin
      report("the STATUS read in its setup cycle when apb_rst_n fell was not aborted");
    end
    repeat (3) @(posedge apb_clk);
    #(APB_PERIOD * 0.6);
    apb_rst_n = 1'b1;

    // every second reset starts with STATUS in the first cycle, the others with a config register
    if (apb_resets % 2 == 1) begin
      apb_read(STATUS, status, error, aborted);
      if (error) report("STATUS read after the APB reset answered with pslverr");
      if (status[0]) report("STATUS bit 0 (commit pending) set in the first access after the APB reset");
      $display("seg%0d op %0d: STATUS reads %08x in the first cycle after the APB reset, %0d pictures taken",
               seg, op, status, pictures_taken);
    end
    apb_resets = apb_resets + 1;

    // read back every config register written so far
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

    // A commit cancelled on purpose: no word of the waiting picture may appear before the program's next
    // CTRL write.
    if (pending && program_commits && waiting >= 0) begin
      cancel_open = 1'b1;
      cancel_ctrl_writes = ctrl_writes;
      cancel_first_word = mv_first[waiting];
      $display("seg%0d op %0d: PU %0d waits for the commit that the APB reset cancelled, until the program writes CTRL",
               seg, op, waiting);
    end else if (pending) begin
      // A commit pending at the reset may have been taken or cancelled. The waiting picture tells which:
      // its first vector word appears, or the block goes quiet in front of it.
      logic taken;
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

  // Core reset in the middle of a transfer, with reads outstanding. Select bit 0 asks for an open R beat,
  // bit 1 for an open PU, bit 2 for the cycle after beat 3 of a luma read with reads of IDs 0, 1 and 2 open,
  // and bit 3 adds to bit 2 a PU input that has refused the offered PU for 16 cycles, so its FIFO is full.
  task automatic core_reset_event();
    int  arm;
    int  select;
    int  tries;
    longint seen_beats;
    logic found;
    string pending;
    real edge_time;

    arm = reset_arm;
    select = reset_select;
    wait (pu_accepted >= arm || finished);

    // starve the PU input so that pu_ready rises while reads are still open
    feed_pause = select[1];

    // look for every selected transfer at once, then for any of them
    found = 1'b0;
    tries = 0;
    seen_beats = beats_taken;
    while (!found && !finished && tries < 5000) begin
      logic beat_open;
      logic pu_open;
      logic luma_beat3;
      @(posedge clk);
      edge_time = $realtime;
      #(period_ns * 0.1);
      tries = tries + 1;
      beat_open = axi_rvalid && axi_rready;
      pu_open = pu_ready;
      luma_beat3 = beats_taken != seen_beats && last_beat_id == 0 && last_beat_number == 3 &&
                   read_open[0] > 0 && read_open[1] > 0 && read_open[2] > 0;
      seen_beats = beats_taken;
      if (select[2]) begin
        found = luma_beat3 && (!select[3] || input_stall >= INPUT_FULL_CYCLES);
      end else if (u_memory.outstanding > 0) begin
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
      inject_valid <= 1'b1;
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
    $display("core reset at cycle %0d, %0.0f%% into the cycle, %0d reads outstanding (IDs 0, 1, 2: %0d, %0d, %0d), open transfers:%s",
             cycle, 100.0 * ($realtime - edge_time) / period_ns, u_memory.outstanding, read_open[0], read_open[1],
             read_open[2], pending);
    $display("core reset with pu_valid high and pu_ready low for the last %0d cycles", input_stall);
    if (select[2]) begin
      $display("core reset after beat 3 of the luma read at 0x%010x", read_address[0][read_head[0]]);
    end

    // The PU input, outputs and feeder go on as usual up to the second edge, when the core enters reset.
    wait (!core_sync || finished);
    $display("seg%0d: %0d of %0d prediction beats and %0d of %0d vector words were taken before the core entered reset",
             seg, pred_count, pred_total, mv_count, mv_total);
    feed_restart = feed_restart + 1;
    feed_pause = 1'b0;
    inject_valid <= 1'b0;
    repeat (CORE_RESET_CYCLES - 2) @(posedge clk);
    #(period_ns * 0.65);
    rst_n = 1'b1;
    reset_done = 1'b1;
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
    apb_progress = -1;
    commit_open = 1'b0;
    for (int i = 0; i < APB_MAX; i++) begin
      apb_reset_after[i] = 1'b0;
      apb_reset_commits[i] = 1'b0;
    end
    for (int i = 0; i < pu_total; i++) begin
      gate_op[i] = -1;
      pause_pu[i] = 1'b0;
      boundary_order[i] = -1;
    end
    ctrl_writes = 0;
    ctrl_writes_at_start = 0;
    boundaries_checked = 0;
    boundaries_wanted = 0;
    cancel_open = 1'b0;
    sweep_resets = 0;
    sweep_lost = 0;
    u_memory.pattern_period = 0;

    // without records, the direct run times every direct PU that starts a picture
    if (test == "direct" && index == 0 && records_of(IDLE_PU) == 0) begin
      for (int i = 0; i < pu_total; i++) begin
        hold_pu[i] = pu_words[i][24:22] == 3'd6 && pu_words[i][29];
        hold_bound[i] = DIRECT_BOUND;
      end
    end

    // without records, the APB reset run resets after every 0x05 and the first 0x03
    if (test == "apb_reset" && index == 0 && records_of(APB_RESET) == 0) begin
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

    // without records, the core reset run cuts segment 0 halfway
    reset_arm = -1;
    reset_select = 0;
    if (test == "core_reset" && index == 0 && seg_total > 1 && records_of(CORE_RESET) == 0) begin
      reset_arm = pu_total / 2;
      reset_select = 3;
    end

    // records of this segment
    replay_source = -1;
    expected_reads[0] = -1;
    expected_reads[1] = -1;
    hold_total = 0;
    guard_total = 0;
    u_memory.hold_total = 0;
    for (int r = 0; r < record_total; r++) begin
      if (record_segment[r] != index) continue;
      case (record_kind[r])
        IDLE_PU: begin
          if (int'(argument(r, 0)) < pu_total) begin
            hold_pu[int'(argument(r, 0))] = 1'b1;
            hold_bound[int'(argument(r, 0))] = int'(argument(r, 1));
          end
        end
        APB_RESET: begin
          if (int'(argument(r, 0) & 32'hFFFF) < apb_total) begin
            apb_reset_after[int'(argument(r, 0) & 32'hFFFF)] = 1'b1;
            apb_reset_commits[int'(argument(r, 0) & 32'hFFFF)] = (argument(r, 0) & PROGRAM_COMMITS) != 0;
          end
        end
        PICTURE_BOUNDARY: begin
          if (int'(argument(r, 0)) < pu_total) begin
            boundary_order[int'(argument(r, 0))] = int'(argument(r, 1));
            boundaries_wanted = boundaries_wanted + 1;
          end
        end
        PAUSED_PU: if (int'(argument(r, 0)) < pu_total) pause_pu[int'(argument(r, 0))] = 1'b1;
        READY_PATTERN: begin
          for (int k = 2; k < 5; k++) begin
            if ((argument(r, k) >> 24) == 0 || (argument(r, k) >> 24) > 24 || argument(r, 1) >= argument(r, 0)) begin
              finish_run($sformatf("seg%0d: ready pattern %08x with period %0d and stall %0d does not parse", index,
                                   argument(r, k), argument(r, 0), argument(r, 1)));
            end
          end
          u_memory.pattern_period = int'(argument(r, 0));
          u_memory.pattern_stall = int'(argument(r, 1));
          for (int k = 0; k < 3; k++) u_memory.pattern_words[k] = argument(r, 2 + k);
          u_memory.pattern_start = u_memory.cycle;
          pattern_start_cycle = cycle;
          for (int k = 0; k < 3; k++) begin
            valid_history[k] = '0;
            ready_history[k] = '0;
            pattern_hold_take[k] = 0;
            pattern_take_hold[k] = 0;
          end
          $display("seg%0d: ready patterns %08x, %08x, %08x, rotated every %0d cycles, each period starting with %0d cycles of ready low",
                   index, argument(r, 2), argument(r, 3), argument(r, 4), argument(r, 0), argument(r, 1));
        end
        CORE_RESET: begin
          reset_arm = int'(argument(r, 0));
          reset_select = int'(argument(r, 1));
        end
        PU_GATE: if (int'(argument(r, 0)) < pu_total) gate_op[int'(argument(r, 0))] = int'(argument(r, 1));
        REPLAY: replay_source = int'(argument(r, 0));
        LINE_READS: begin
          expected_reads[0] = int'(argument(r, 0));
          expected_reads[1] = int'(argument(r, 1));
        end
        HELD_BEAT: begin
          if (hold_total < HOLD_MAX) begin
            hold_record[hold_total] = r;
            hold_requested[hold_total] = 1'b0;
            hold_taken[hold_total] = 1'b0;
            hold_guard_failed[hold_total] = 1'b0;
            hold_event_cycle[hold_total] = -1;
            u_memory.hold(int'(argument(r, 0)), argument(r, 1), int'(argument(r, 2)));
            hold_total = hold_total + 1;
          end else begin
            report($sformatf("seg%0d: more than %0d held beats", index, HOLD_MAX));
          end
        end
        AR_GUARD: begin
          if (guard_total < GUARD_MAX) begin
            guard_reads[guard_total] = int'(argument(r, 0));
            guard_low[guard_total] = 40'(argument(r, 1));
            guard_high[guard_total] = 40'(argument(r, 2));
            guard_hits[guard_total] = 0;
            guard_failed[guard_total] = 1'b0;
            guard_total = guard_total + 1;
          end else begin
            report($sformatf("seg%0d: more than %0d guarded ranges", index, GUARD_MAX));
          end
        end
        default: ;
      endcase
    end
    apply_timing(index);
    reads_done = 0;
    segment_memory_reads = u_memory.reads_accepted;
    for (int id = 0; id < 4; id++) segment_reads[id] = 0;
    cover_three_ids = 0;
    cover_chroma_burst = 0;
    cover_last_first_chroma = 0;
    for (int k = 0; k < 6; k++) begin
      history_id[k] = -1;
      history_beat[k] = -1;
    end
    feed_restart = feed_restart + 1;
    @(posedge clk);
    #(period_ns * 0.5);
  endtask

  task automatic finish_segment();
    int port_reads;
    wait (finished || (pu_accepted == pu_total && pred_count >= pred_total && mv_count >= mv_total));
    repeat (DRAIN_CYCLES) @(posedge clk);
    for (int k = 0; k < 10 * DRAIN_CYCLES && u_memory.outstanding != 0; k++) @(posedge clk);
    if (finished) return;
    if (pred_count != pred_total) report($sformatf("seg%0d: %0d prediction beats, expected %0d", seg, pred_count, pred_total));
    if (mv_count != mv_total) report($sformatf("seg%0d: %0d vector words, expected %0d", seg, mv_count, mv_total));
    if (u_memory.outstanding != 0) report($sformatf("seg%0d: %0d AXI reads still outstanding at the end", seg, u_memory.outstanding));
    $display("seg%0d: reads of IDs 0, 1 and 2: %0d, %0d, %0d", seg, segment_reads[0], segment_reads[1], segment_reads[2]);
    port_reads = segment_reads[0] + segment_reads[1] + segment_reads[2];
    if (u_memory.reads_accepted - segment_memory_reads != longint'(port_reads)) begin
      report($sformatf("seg%0d: the memory model accepted %0d reads, the ports show %0d AR transfers", seg,
                       u_memory.reads_accepted - segment_memory_reads, port_reads));
    end
    check_final_count();
    check_scenarios();
    measure_segment();
    feed_enable = 1'b0;
    $display("seg%0d: done at cycle %0d, %0d PUs, %0d prediction beats and %0d vector words checked",
             seg, cycle, pu_accepted, pred_count, mv_count);
  endtask

  // The held beats, guarded ranges and return patterns of a segment must have been reached
  task automatic check_scenarios();
    for (int k = 0; k < hold_total; k++) begin
      int r;
      r = hold_record[k];
      if (!hold_requested[k]) begin
        report($sformatf("seg%0d: the read of ID %0d at 0x%08x with a held beat was never requested", seg,
                         argument(r, 0), argument(r, 1)));
      end else if (int'(argument(r, 3)) == AT_RESET) begin
        if (u_memory.hold_state[k] != u_memory.HOLD_DROPPED) begin
          report($sformatf("seg%0d: the read at 0x%08x was not open at the core reset", seg, argument(r, 1)));
        end
      end else if (!hold_taken[k]) begin
        report($sformatf("seg%0d: held beat of the read at 0x%08x never taken", seg, argument(r, 1)));
      end
    end
    for (int g = 0; g < guard_total; g++) begin
      if (guard_hits[g] == 0) begin
        report($sformatf("seg%0d: no read of the guarded range 0x%010x to 0x%010x", seg, guard_low[g], guard_high[g]));
      end
    end
    if ((cover_wanted & COVER_THREE_IDS) != 0) begin
      $display("seg%0d: %0d beats followed beats of the two other IDs", seg, cover_three_ids);
      if (cover_three_ids == 0) report($sformatf("seg%0d: no three consecutive beats of IDs 0, 1 and 2", seg));
    end
    if ((cover_wanted & COVER_CHROMA_BURST) != 0) begin
      $display("seg%0d: %0d chroma bursts between luma beats 3 and 4", seg, cover_chroma_burst);
      if (cover_chroma_burst == 0) report($sformatf("seg%0d: no chroma burst between luma beats 3 and 4", seg));
    end
    if ((cover_wanted & COVER_LAST_FIRST_CHROMA) != 0) begin
      $display("seg%0d: %0d luma last beats followed by the next beat 0 and a chroma beat", seg, cover_last_first_chroma);
      if (cover_last_first_chroma == 0) begin
        report($sformatf("seg%0d: no luma last beat followed by the next beat 0 and a chroma beat", seg));
      end
    end
    if (replay_source >= 0) check_replay();
    if (expected_reads[0] >= 0) check_line_reads();
    if (boundaries_checked != boundaries_wanted) begin
      report($sformatf("seg%0d: %0d of the %0d picture boundaries were reached", seg, boundaries_checked, boundaries_wanted));
    end
    if (u_memory.pattern_period > 0) check_patterns();
    if (sweep_resets > 0) begin
      $display("seg%0d: %0d core resets after a CTRL write, %0d of them lost the commit", seg, sweep_resets, sweep_lost);
      if (sweep_lost > 0) begin
        report($sformatf("seg%0d: %0d of %0d core resets after a CTRL write lost the commit", seg, sweep_lost, sweep_resets));
      end
    end
  endtask

  // Every handshake sequence counted above must have occurred on every port
  task automatic check_patterns();
    string port [3];
    string hold_take [3];
    string take_hold [3];
    port[0] = "prediction";
    port[1] = "vector";
    port[2] = "AR";
    hold_take[0] = "ready 0,1,1 with valid high";
    hold_take[1] = hold_take[0];
    hold_take[2] = "ready 0,1 with valid high";
    take_hold[0] = "ready 1,0,1 with valid high";
    take_hold[1] = take_hold[0];
    take_hold[2] = "a transfer with ready high on the next edge";
    for (int k = 0; k < 3; k++) begin
      $display("seg%0d: %s port under the ready patterns: %0d times %s and %0d times %s", seg, port[k],
               pattern_hold_take[k], hold_take[k], pattern_take_hold[k], take_hold[k]);
      if (pattern_hold_take[k] == 0) report($sformatf("seg%0d: the %s port never showed %s", seg, port[k], hold_take[k]));
      if (pattern_take_hold[k] == 0) report($sformatf("seg%0d: the %s port never showed %s", seg, port[k], take_hold[k]));
    end
  endtask

  // Every line that a tile window misses is read once, and a resident line is never read again
  task automatic check_line_reads();
    string plane [2];
    plane[0] = "luma";
    plane[1] = "chroma";
    for (int id = 0; id < 2; id++) begin
      if (segment_reads[id] != expected_reads[id]) begin
        report($sformatf("seg%0d: %0d %s line reads, the cache geometry gives %0d", seg, segment_reads[id], plane[id],
                         expected_reads[id]));
      end
    end
  endtask

  // Every address that the source segment read must be read again in this one
  task automatic check_replay();
    int total;
    int missing;
    longint key;
    total = 0;
    missing = 0;
    if (requested.first(key) != 0) begin
      do begin
        if ((key >> 40) == longint'(replay_source)) begin
          total = total + 1;
          if (!requested.exists(longint'(seg) << 40 | (key & 64'hFF_FFFF_FFFF))) begin
            missing = missing + 1;
            if (missing <= 4) report($sformatf("seg%0d: 0x%010x, read in seg%0d, was not read again", seg,
                                               key & 64'hFF_FFFF_FFFF, replay_source));
          end
        end
      end while (requested.next(key) != 0);
    end
    $display("seg%0d: %0d of the %0d addresses read in seg%0d were read again", seg, total - missing, total, replay_source);
    if (total == 0) report($sformatf("seg%0d: seg%0d read nothing to replay", seg, replay_source));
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
    input_stall = 0;
    last_take_cycle = 0;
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
    direct_bound = DIRECT_BOUND;
    direct_waiting = 1'b0;
    direct_edge = 0;
    direct_checked = 0;
    reset_done = 1'b0;
    after_reset = 1'b0;
    reset_arm = -1;
    reset_select = 0;
    apb_progress = -1;
    commit_open = 1'b0;
    commit_write_cycle = 0;
    pictures_taken = 0;
    apb_resets = 0;
    count_before_reset = 0;
    reset_entry_time = -1.0e9;
    sweep_resets = 0;
    sweep_lost = 0;
    sweep_released = 1'b0;
    hold_total = 0;
    guard_total = 0;
    record_total = 0;
    cover_wanted = 0;
    replay_source = -1;
    reads_done = 0;
    beats_taken = 0;
    last_beat_id = -1;
    last_beat_number = -1;
    measured_cycles = 0;
    measured_blocks = 0;
    seg = 0;
    pu_total = 0;
    pred_total = 0;
    mv_total = 0;
    prev_core_sync = 1'b0;
    core_sync_first = 1'b1;
    core_sync = 1'b1;
    core_reset_seen = 1'b0;
    core_edges_low = 0;
    ctrl_writes = 0;
    ctrl_writes_at_start = 0;
    boundaries_checked = 0;
    boundaries_wanted = 0;
    cancel_open = 1'b0;
    cancel_ctrl_writes = 0;
    cancel_first_word = 0;
    previous_ar_cycle = -2;
    previous_ar_address = '0;
    previous_ar_id = '0;
    segment_memory_reads = 0;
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
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 10;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case_path = {cases_dir, "/", test};
    $display("run %s: cases from %s, clk period %.3f ns, apb_clk period %.1f ns", test, case_path, period_ns, APB_PERIOD);

    #0.1;
    configure_run();
    apply_timing(-1);

    // Reset both domains at power-on. The core stays in reset until the APB
    // reset has seen five apb_clk edges, as the interface requires.
    #0.1;
    checks_on = 1'b1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      repeat (16) @(posedge clk);
      repeat (5) @(posedge apb_clk);
    join
    @(posedge clk);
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
    for (int r = 0; r < record_total; r++) begin
      if (record_segment[r] >= seg_total) begin
        finish_run($sformatf("case.hex record %0d names seg%0d, the run has %0d segments", r, record_segment[r], seg_total));
      end
    end

    for (int index = 0; index < seg_total && !finished; index++) begin
      start_segment(index);
      if (finished) break;
      if (after_reset) begin
        // offer the first PU while pu_ready must stay low
        feed_enable = 1'b1;
        repeat (HELD_PU_CYCLES) @(posedge clk);
        if (pu_accepted != 0) report("a PU was taken after the core reset before a commit");
        $display("seg%0d: first PU held for %0d cycles with pu_ready low", index, HELD_PU_CYCLES);
      end
      feed_enable = 1'b1;
      after_reset = 1'b0;
      if (reset_arm >= 0) begin
        fork
          run_program();
          core_reset_event();
        join
        check_scenarios();
        after_reset = 1'b1;
        continue;
      end
      run_program();
      finish_segment();
    end

    if (!finished) begin
`ifdef BIND_CHECKS
      $display("Gray picture count checked at %0d clk edges, %0d changed more than one bit", gray_edges, gray_faults);
`endif
      if (test == "core_reset" && !reset_done) report("the core reset run needs seg0 and seg1");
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

// Bind the internal checks in the build of make bench only. Sign-off
// compiles this bench without BIND_CHECKS, because a sign-off bench may not
// reach inside the design.
`ifdef BIND_CHECKS
`include "inter_mv_derive_checks.svh"
`include "inter_config_checks.svh"
`endif
