module vtm_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0] count;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] spare;
  logic push;
  logic pop;
  logic [1:0] count_next;

  assign push = in_valid && in_ready;
  assign pop = out_ready && count != 2'd0;
  assign count_next = count + 2'(push) - 2'(pop);

  // ready is a register so that it leaves the block without logic behind it
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (count == 2'd2) begin
        head <= spare;
      end else begin
        head <= in_data;
      end
    end else if (push && count == 2'd0) begin
      head <= in_data;
    end
    if (push && count == 2'd1 && !pop) begin
      spare <= in_data;
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = head;

endmodule
