module eqm_min_node (
  input  logic [3:0]       valid_in,
  input  logic [3:0][19:0] stamp_in,
  output logic [3:0]       select,
  output logic [1:0]       code,
  output logic             valid_out
);

  // stamp a comes before stamp b when (a - b) mod 2^20 has its top bit set
  function automatic logic earlier(input logic [19:0] a, input logic [19:0] b);
    return 20'(a - b) >= 20'h80000;
  endfunction

  // six pairwise compares, lower input wins a tie
  logic [3:0][3:0] beats;

  always_comb begin
    beats = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        beats[i][j] = valid_in[i] & (~valid_in[j] | ~earlier(stamp_in[j], stamp_in[i]));
        beats[j][i] = ~beats[i][j];
      end
    end
  end

  // an input wins when it beats the other three, so at most one is selected
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      select[i] = &(beats[i] | (4'b0001 << i));
    end
  end

  assign code = {select[3] | select[2], select[3] | select[1]};
  assign valid_out = |(select & valid_in);

endmodule
