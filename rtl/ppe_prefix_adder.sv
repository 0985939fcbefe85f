// Adds two words modulo 2^WIDTH through a Kogge-Stone prefix tree.
module ppe_prefix_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS-1:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]           half_sum;

  // BIT GENERATE AND PROPAGATE
  assign group_generate[0]  = a & b;
  assign group_propagate[0] = a ^ b;
  assign half_sum           = a ^ b;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= SPAN) begin : g_merge
        assign group_generate[level+1][position] = group_generate[level][position]
                                                 | (group_propagate[level][position] & group_generate[level][position-SPAN]);
      end else begin : g_pass
        assign group_generate[level+1][position] = group_generate[level][position];
      end
      if (level + 1 < LEVELS) begin : g_propagate
        if (position >= SPAN) begin : g_merge
          assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][position-SPAN];
        end else begin : g_pass
          assign group_propagate[level+1][position] = group_propagate[level][position];
        end
      end
    end
  end

  // SUM
  assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
