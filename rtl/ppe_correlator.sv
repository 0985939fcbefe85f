// Sums the residual against the cubed reference for one correlator lane.
module ppe_correlator (
  input  logic               clk,
  input  logic               clear,
  input  logic               valid,
  input  logic [7:0]         t,
  input  logic [6:0]         guard,
  input  logic [27:0]        ax,
  input  logic [27:0]        ay,
  input  logic [27:0]        rx,
  input  logic [27:0]        ry,
  output logic signed [47:0] sum_re,
  output logic signed [47:0] sum_im
);

  // Components are ordered x real, x imaginary, y real, y imaginary.
  logic signed [13:0] reference [4];
  logic signed [13:0] reference_late [4];
  logic signed [13:0] residual_late [4];
  logic [3:0][55:0]   reference_delay;
  logic [6:0][55:0]   residual_delay;
  logic [8:0]         count_delay;
  logic               in_guard;
  logic               round_power;
  logic [3:0]         round_target;

  logic signed [20:0] square_high_q [4];
  logic signed [20:0] square_low_q [4];
  logic [28:0]        power_x_q;
  logic [28:0]        power_y_q;
  logic [28:0]        power_q;
  logic [20:0]        power_rounded_q;
  logic signed [27:0] scaled_high_q [4];
  logic signed [27:0] scaled_low_q [4];
  logic signed [34:0] scaled_q [4];
  logic signed [24:0] target_q [4];
  logic signed [31:0] real_high_q [4];
  logic signed [31:0] real_low_q [4];
  logic signed [31:0] imag_high_q [4];
  logic signed [31:0] imag_low_q [4];
  logic signed [39:0] term_q [2][2];  // real or imaginary, polarization
  logic signed [47:0] running_q [2];

  assign reference[0] = ax[13:0];
  assign reference[1] = ax[27:14];
  assign reference[2] = ay[13:0];
  assign reference[3] = ay[27:14];

  for (genvar component = 0; component < 4; component++) begin : g_component
    assign reference_late[component] = reference_delay[3][14*component +: 14];
    assign residual_late[component]  = residual_delay[6][14*component +: 14];
  end

  // GUARD AND OPERAND DELAY
  assign in_guard = (t >= {1'b0, guard}) && (t <= 8'd255 - {1'b0, guard});

  // A clear drops the samples in flight, but the sample that enters with it is counted.
  always_ff @(posedge clk) begin
    reference_delay <= {reference_delay[2:0], ay, ax};
    residual_delay  <= {residual_delay[5:0], ry, rx};
    count_delay     <= {count_delay[7:0] & {8{~clear}}, valid & in_guard};
  end

  // STAGE 1 SQUARE PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    for (int component = 0; component < 4; component++) begin
      square_high_q[component] <= reference[component] * $signed(reference[component][13:7]);
      square_low_q[component]  <= 21'(reference[component] * $signed({1'b0, reference[component][6:0]}));
    end
  end

  // STAGE 2 POWER PER POLARIZATION
  always_ff @(posedge clk) begin
    power_x_q <= ((29'(square_high_q[0]) + 29'(square_high_q[1])) <<< 7) + 29'(square_low_q[0]) + 29'(square_low_q[1]);
    power_y_q <= ((29'(square_high_q[2]) + 29'(square_high_q[3])) <<< 7) + 29'(square_low_q[2]) + 29'(square_low_q[3]);
  end

  // STAGE 3 POWER
  always_ff @(posedge clk) begin
    power_q <= power_x_q + power_y_q;
  end

  // STAGE 4 POWER ROUNDING
  assign round_power = power_q[7] & (|power_q[6:0] | power_q[8]);

  always_ff @(posedge clk) begin
    power_rounded_q <= power_q[28:8] + 21'(round_power);
  end

  // STAGE 5 TARGET PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    for (int component = 0; component < 4; component++) begin
      scaled_high_q[component] <= 28'($signed({1'b0, power_rounded_q}) * $signed(reference_late[component][13:7]));
      scaled_low_q[component]  <= 28'($signed({1'b0, power_rounded_q}) * $signed({1'b0, reference_late[component][6:0]}));
    end
  end

  // STAGE 6 TARGET PRODUCTS
  always_ff @(posedge clk) begin
    for (int component = 0; component < 4; component++) begin
      scaled_q[component] <= (35'(scaled_high_q[component]) <<< 7) + 35'(scaled_low_q[component]);
    end
  end

  // STAGE 7 TARGET ROUNDING
  always_comb begin
    for (int component = 0; component < 4; component++) begin
      round_target[component] = scaled_q[component][9] & (|scaled_q[component][8:0] | scaled_q[component][10]);
    end
  end

  always_ff @(posedge clk) begin
    for (int component = 0; component < 4; component++) begin
      target_q[component] <= scaled_q[component][34:10] + 25'(round_target[component]);
    end
  end

  // STAGE 8 TERM PARTIAL PRODUCTS
  // The imaginary part pairs each residual component with the other component of its polarization.
  always_ff @(posedge clk) begin
    for (int component = 0; component < 4; component++) begin
      real_high_q[component] <= 32'($signed(residual_late[component][13:7]) * target_q[component]);
      real_low_q[component]  <= 32'($signed({1'b0, residual_late[component][6:0]}) * target_q[component]);
      imag_high_q[component] <= 32'($signed(residual_late[component][13:7]) * target_q[component ^ 1]);
      imag_low_q[component]  <= 32'($signed({1'b0, residual_late[component][6:0]}) * target_q[component ^ 1]);
    end
  end

  // STAGE 9 TERMS PER POLARIZATION
  always_ff @(posedge clk) begin
    for (int polarization = 0; polarization < 2; polarization++) begin
      term_q[0][polarization] <= ((40'(real_high_q[2*polarization]) + 40'(real_high_q[2*polarization+1])) <<< 7)
                               + 40'(real_low_q[2*polarization]) + 40'(real_low_q[2*polarization+1]);
      term_q[1][polarization] <= ((40'(imag_high_q[2*polarization]) - 40'(imag_high_q[2*polarization+1])) <<< 7)
                               + 40'(imag_low_q[2*polarization]) - 40'(imag_low_q[2*polarization+1]);
    end
  end

  // STAGE 10 RUNNING SUMS
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [47:0] first;
    logic [47:0] second;
    logic [46:0] majority;
    logic [47:0] save_sum;
    logic [47:0] save_carry;
    logic [47:0] next_sum;

    // carry-save addition of both terms
    assign first      = count_delay[8] ? 48'(term_q[part][0]) : '0;
    assign second     = count_delay[8] ? 48'(term_q[part][1]) : '0;
    assign majority   = (running_q[part][46:0] & first[46:0])
                      | (running_q[part][46:0] & second[46:0])
                      | (first[46:0] & second[46:0]);
    assign save_sum   = running_q[part] ^ first ^ second;
    assign save_carry = {majority, 1'b0};

    ppe_prefix_adder #(
      .WIDTH (48)
    ) u_adder (
      .a   (save_sum),
      .b   (save_carry),
      .sum (next_sum)
    );

    always_ff @(posedge clk) begin
      running_q[part] <= clear ? '0 : next_sum;
    end
  end

  assign sum_re = running_q[0];
  assign sum_im = running_q[1];

endmodule
