// Hsiao (128,120) check-bit generator for one flow context.
module ctx_secded_encode
  import ctx_pkg::*;
(
  input  logic [CTX_W-1:0]  data,
  output logic [CODE_W-1:0] code
);

  localparam int CHECK_W = CODE_W - CTX_W;

  // COLUMN RULE
  // Data bit i takes the i-th odd-weight byte of weight 3 or more, counted by
  // weight first and by value second. Check bit j has the weight-1 column.
  // One pass over the odd-weight bytes per check bit keeps the constant
  // evaluation within the elaborators' step limits.
  function automatic logic [CTX_W-1:0] row(input int check);
    int seen;
    int ones;
    logic [CHECK_W-1:0] value;
    logic [CTX_W-1:0] result;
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
          if (seen < CTX_W) begin
            result[seen] = value[check];
          end
          seen++;
        end
      end
    end
    return result;
  endfunction

  // CHECK BITS
  for (genvar check = 0; check < CHECK_W; check++) begin : g_check
    localparam logic [CTX_W-1:0] MASK = row(check);
    assign code[CTX_W+check] = ^(data & MASK);
  end

  assign code[CTX_W-1:0] = data;

endmodule
