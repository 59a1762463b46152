module tdp_add #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // han-carlson prefix
  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  always_comb begin
    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      for (int i = WIDTH - 1; i >= distance; i--) begin
        if (i % 2 == 1) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
          group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
        end
      end
    end
    for (int i = 2; i < WIDTH; i += 2) begin
      group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - 1]);
    end
    sum = propagate ^ {group_generate[WIDTH-2:0], carry_in};
  end

endmodule
