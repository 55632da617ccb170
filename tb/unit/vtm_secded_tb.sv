module vtm_secded_tb;

  logic [56:0] data;
  logic [63:0] code;
  logic [63:0] flipped;
  logic [56:0] decoded;
  logic corrected;
  logic uncorrectable;

  vtm_secded_encode u_encode (
    .data(data),
    .code(code)
  );

  vtm_secded_decode u_decode (
    .code(flipped),
    .data(decoded),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  // reference codeword built position by position
  function automatic logic [63:0] reference_code(input logic [56:0] payload);
    logic [63:0] word;
    int next;
    word = '0;
    next = 0;
    for (int position = 1; position < 64; position++) begin
      if (position != 1 && position != 2 && position != 4 && position != 8 && position != 16 && position != 32) begin
        word[position] = payload[next];
        next++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      logic parity;
      parity = 1'b0;
      for (int position = 1; position < 64; position++) begin
        if (position[k] && position != (1 << k)) begin
          parity ^= word[position];
        end
      end
      word[1 << k] = parity;
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  int errors;
  int checks;

  task automatic check_word(input logic [56:0] payload);
    data = payload;
    flipped = '0;
    #1;
    checks++;
    if (code !== reference_code(payload)) begin
      errors++;
      $display("encode mismatch data %h code %h expected %h", payload, code, reference_code(payload));
    end

    // clean word
    flipped = code;
    #1;
    if (decoded !== payload || corrected !== 1'b0 || uncorrectable !== 1'b0) begin
      errors++;
      $display("clean decode failed data %h", payload);
    end

    // every single flip
    for (int a = 0; a < 64; a++) begin
      flipped = code ^ (64'd1 << a);
      #1;
      checks++;
      if (decoded !== payload || corrected !== 1'b1 || uncorrectable !== 1'b0) begin
        errors++;
        $display("single flip %0d failed data %h got %h c %b u %b", a, payload, decoded, corrected, uncorrectable);
      end
    end

    // every double flip
    for (int a = 0; a < 64; a++) begin
      for (int b = a + 1; b < 64; b++) begin
        flipped = code ^ (64'd1 << a) ^ (64'd1 << b);
        #1;
        checks++;
        if (corrected !== 1'b0 || uncorrectable !== 1'b1) begin
          errors++;
          $display("double flip %0d %0d not detected data %h", a, b, payload);
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;

    // payload placement
    data = 57'd1;
    #1;
    if (code[3] !== 1'b1 || code[5] !== 1'b0) begin
      errors++;
      $display("payload bit 0 not at position 3");
    end
    data = 57'd2;
    #1;
    if (code[5] !== 1'b1 || code[3] !== 1'b0) begin
      errors++;
      $display("payload bit 1 not at position 5");
    end
    data = 57'd1 << 56;
    #1;
    if (code[63] !== 1'b1) begin
      errors++;
      $display("payload bit 56 not at position 63");
    end

    check_word('0);
    check_word('1);
    for (int i = 0; i < 57; i++) begin
      check_word(57'd1 << i);
    end
    for (int i = 0; i < 200; i++) begin
      check_word(57'({$urandom, $urandom}));
    end

    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
