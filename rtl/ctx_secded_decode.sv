// Hsiao (128,120) single-error correction and double-error detection.
module ctx_secded_decode
  import ctx_pkg::*;
(
  input  logic [CODE_W-1:0] code,
  output logic [CTX_W-1:0]  data,
  output logic              corrected,
  output logic              uncorrectable
);

  localparam int CHECK_W = CODE_W - CTX_W;

  logic [CODE_W-1:0]  expected;
  logic [CHECK_W-1:0] syndrome;
  logic [CTX_W-1:0]   flip;

  // Same column rule as ctx_secded_encode, which must change with it.
  function automatic logic [CHECK_W-1:0] column(input int index);
    int seen;
    int ones;
    logic [CHECK_W-1:0] value;
    logic [CHECK_W-1:0] result;
    seen = 0;
    result = '0;
    for (int weight = 3; weight < CHECK_W; weight += 2) begin
      for (int number = 0; number < 2 ** CHECK_W; number++) begin
        value = CHECK_W'(number);
        ones = 0;
        for (int position = 0; position < CHECK_W; position++) begin
          ones += int'(value[position]);
        end
        if (ones == weight) begin
          if (seen == index) begin
            result = value;
          end
          seen++;
        end
      end
    end
    return result;
  endfunction

  // SYNDROME
  ctx_secded_encode u_encode (
    .data (code[CTX_W-1:0]),
    .code (expected)
  );

  assign syndrome = code[CODE_W-1:CTX_W] ^ expected[CODE_W-1:CTX_W];

  // CORRECTION
  // Every column has odd weight, so an even syndrome matches no data bit and
  // a double error leaves the data exactly as read.
  for (genvar index = 0; index < CTX_W; index++) begin : g_flip
    localparam logic [CHECK_W-1:0] COLUMN = column(index);
    assign flip[index] = syndrome == COLUMN;
  end

  assign data = code[CTX_W-1:0] ^ flip;

  // STATUS
  assign corrected = ^syndrome;
  assign uncorrectable = (|syndrome) & ~(^syndrome);

endmodule
