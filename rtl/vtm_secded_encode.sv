module vtm_secded_encode (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // payload bits fill the codeword positions that are not powers of two, in ascending order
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

  logic [63:0] spread;

  // payload placement
  always_comb begin
    spread = '0;
    for (int index = 0; index < 57; index++) begin
      spread[payload_position(index)] = data[index];
    end
  end

  // hamming check bits
  logic [5:0] check;

  for (genvar k = 0; k < 6; k++) begin : g_check
    assign check[k] = ^(spread & check_mask(k));
  end

  // codeword with overall parity in bit 0
  logic [63:1] hamming;

  always_comb begin
    hamming = spread[63:1];
    for (int k = 0; k < 6; k++) begin
      hamming[1 << k] = check[k];
    end
  end

  assign code = {hamming, ^hamming};

endmodule
