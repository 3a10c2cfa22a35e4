// Init engine that walks every bank word once after a core reset.
module ctx_init
  import ctx_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  output logic              busy,
  output logic [WORD_W-1:0] word
);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b1;
      word <= '0;
    end
    else if (busy) begin
      busy <= word != '1;
      word <= word + 1'b1;
    end
  end

endmodule
