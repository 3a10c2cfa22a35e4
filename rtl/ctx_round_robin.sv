// Round-robin arbiter that starts its search after the last winner.
module ctx_round_robin #(
  parameter int WIDTH = 8,
  parameter int INDEX_W = 3
) (
  input  logic [WIDTH-1:0]   request,
  input  logic [INDEX_W-1:0] last,
  output logic [WIDTH-1:0]   grant,
  output logic [INDEX_W-1:0] grant_index
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] pool;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      after_last[i] = request[i] && INDEX_W'(i) > last;
    end
  end

  assign pool = (|after_last) ? after_last : request;
  assign grant = pool & ~(pool - WIDTH'(1));

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      grant_index |= {INDEX_W{grant[i]}} & INDEX_W'(i);
    end
  end

endmodule
