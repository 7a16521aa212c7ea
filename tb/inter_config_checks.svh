// Commit handshake and picture count checks
module inter_config_checks (
  input logic       clk,
  input logic       rst,
  input logic       commit_ack,
  input logic       open,
  input logic       configured,
  input logic       commit_pulse,
  input logic       fresh,
  input logic [7:0] pic_count_gray
);

  logic armed = 1'b0;

  // arm at the first reset, since the acknowledge and the Gray count have no reset value of their own
  always @(posedge clk) begin
    if (rst && !armed) begin
      armed <= 1'b1;
      $display("CHECK %m: Gray picture count changes at most one bit per clk edge, in reset too");
      $display("CHECK %m: acknowledge falls only with a commit held or the commit closed by the APB side");
      $display("CHECK %m: one commit per picture, never while the last one's picture has not started");
    end
  end

  // the APB side samples each bit on its own, so two bits changing on one edge can read as a count that never was
  a_gray_one_bit : assert property (@(posedge clk) disable iff (!armed)
    $countones(pic_count_gray ^ $past(pic_count_gray)) <= 1)
  else begin
    $display("BENCH FAIL: %m Gray count went from %b to %b on one edge at %.3f ns",
             $past(pic_count_gray), pic_count_gray, $realtime);
    $error("Gray count changed more than one bit");
  end

  // a falling acknowledge completes the commit at the APB side, so the core must hold the commit by then
  a_ack_held : assert property (@(posedge clk) disable iff (!armed)
    $fell(commit_ack) |-> configured || !$past(open))
  else begin
    $display("BENCH FAIL: %m acknowledge fell without a commit in the core at %.3f ns", $realtime);
    $error("acknowledge released while the commit was undone");
  end

  // a second commit before the picture of the first has started would replace that picture's registers
  a_one_commit_per_picture : assert property (@(posedge clk) disable iff (rst || !armed)
    commit_pulse |-> !fresh)
  else begin
    $display("BENCH FAIL: %m commit taken while the last commit's picture had not started at %.3f ns", $realtime);
    $error("second commit before the picture started");
  end

endmodule

bind inter_config inter_config_checks u_config_checks (
  .clk            (clk),
  .rst            (rst),
  .commit_ack     (commit_ack),
  .open           (open_sync),
  .configured     (configured),
  .commit_pulse   (commit_pulse),
  .fresh          (fresh),
  .pic_count_gray (pic_count_gray)
);
