module vtm_secded_decode (
  input  logic [63:0] code,
  output logic [56:0] data,
  output logic corrected,
  output logic uncorrectable
);

  function automatic int payload_position(input int index);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          result = position;
        end
        count++;
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] check_mask(input int k);
    logic [63:0] mask;
    for (int position = 0; position < 64; position++) begin
      mask[position] = ((position >> k) & 1) == 1;
    end
    return mask;
  endfunction

  // syndrome and overall parity
  logic [5:0] syndrome;
  logic parity_error;

  for (genvar k = 0; k < 6; k++) begin : g_syndrome
    assign syndrome[k] = ^(code & check_mask(k));
  end

  assign parity_error = ^code;

  // an odd number of flips is taken as one flip at the syndrome position
  for (genvar index = 0; index < 57; index++) begin : g_data
    localparam int POSITION = payload_position(index);
    assign data[index] = code[POSITION] ^ (parity_error && syndrome == 6'(POSITION));
  end

  assign corrected = parity_error;
  assign uncorrectable = !parity_error && syndrome != 6'd0;

endmodule
