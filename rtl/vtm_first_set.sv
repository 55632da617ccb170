module vtm_first_set (
  input  logic [63:0] request,
  output logic found,
  output logic [5:0] index
);

  // lowest set bit, as two levels of eight to keep the depth logarithmic
  logic [7:0] group_any;
  logic [7:0][2:0] group_index;
  logic [2:0] top_index;

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_any[g] = |request[g*8 +: 8];

    always_comb begin
      group_index[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (request[g*8 + i]) begin
          group_index[g] = 3'(i);
        end
      end
    end
  end

  always_comb begin
    top_index = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        top_index = 3'(g);
      end
    end
  end

  assign found = |group_any;
  assign index = {top_index, group_index[top_index]};

endmodule
