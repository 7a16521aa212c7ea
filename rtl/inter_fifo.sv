// FIFO with a registered head
module inter_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] store [DEPTH];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic [PW:0]      count;
  logic             push;
  logic             pop;
  logic             head_load;

  // The head register is the output; the store holds the words behind it
  assign head_load = ~out_valid | out_ready;
  assign pop       = head_load & (count != '0);
  assign push      = in_valid & in_ready & ~(head_load & (count == '0));
  assign in_ready  = (count != DEPTH[PW:0]);
  assign empty     = ~out_valid & (count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (head_load) begin
      out_valid <= (count != '0) | (in_valid & in_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (count != '0)
        out_data <= store[read_ptr];
      else if (in_valid)
        out_data <= in_data;
    end
  end

  // Store
  always_ff @(posedge clk) begin
    if (push)
      store[write_ptr] <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push)
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      count <= count + {{PW{1'b0}}, push} - {{PW{1'b0}}, pop};
    end
  end

endmodule
