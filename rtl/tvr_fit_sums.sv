// Fit lane window sums

module tvr_fit_sums (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        x_set,
  input  logic        read_on_x,
  input  logic [2:0]  read_index,
  input  logic        update,
  input  logic        update_subtract,
  input  logic [45:0] term,
  input  logic        keep_last,
  input  logic        restart_x,
  input  logic        restart_y,
  input  logic        clear_x,
  output logic [45:0] read_value,
  output logic [45:0] last_value
);

  // S1, S2, S3, S4, P0, P1, P2 of sets A and B
  localparam int SUMS = 7;
  localparam int WIDTHS [SUMS] = '{22, 38, 46, 46, 16, 32, 40};

  logic [45:0] stored [2][SUMS];
  logic        read_set;

  assign read_set = read_on_x ? x_set : ~x_set;
  assign read_value = stored[read_set][read_index];

  // Stage 1: take the sum and the term at the edge that issues the update
  logic        operand_clock;
  logic        pending;
  logic        pending_on_x;
  logic        pending_set;
  logic [2:0]  pending_index;
  logic        pending_keep;
  logic [45:0] base;
  logic [45:0] addend;
  logic        borrow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_on_x <= 1'b0;
      pending_set <= 1'b0;
      pending_index <= '0;
      pending_keep <= 1'b0;
    end else begin
      pending <= update;
      pending_on_x <= read_on_x;
      pending_set <= read_set;
      pending_index <= read_index;
      pending_keep <= update && keep_last;
    end
  end

  tvr_clock_gate u_operand_gate (
    .clk(clk),
    .enable(update),
    .test_enable(test_enable),
    .gclk(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    base <= read_value;
    addend <= term ^ {46{update_subtract}};
    borrow <= update_subtract;
  end

  // Stage 2: add or subtract; a set that restarts at this stamp takes zero
  logic        zero;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [46:0] carried;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [45:0] result;

  // The borrow enters as the carry into one adder; bit 0 only makes it
  assign carried = {base, 1'b1} + {addend, borrow};
  assign zero = clear_x || (pending_on_x ? restart_x : restart_y);
  assign result = zero ? '0 : carried[46:1];

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar index = 0; index < SUMS; index++) begin : g_sum
      localparam int WIDTH = WIDTHS[index];
      logic             enable;
      logic             sum_clock;
      logic [WIDTH-1:0] sum;

      assign enable = (pending && (pending_set == 1'(set)) && (pending_index == 3'(index))) || (clear_x && (x_set == 1'(set)));

      tvr_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(test_enable),
        .gclk(sum_clock)
      );

      always_ff @(posedge sum_clock) begin
        sum <= result[WIDTH-1:0];
      end

      assign stored[set][index] = 46'(sum);
    end
  end

  // Keep the last final sum of the solve set for the normalizer, without
  // the bits above its width that a transient can carry
  logic        last_clock;
  logic [45:0] width_mask;

  always_comb begin
    width_mask = '0;
    for (int index = 0; index < SUMS; index++) begin
      if (pending_index == 3'(index)) begin
        width_mask = (46'd1 << WIDTHS[index]) - 46'd1;
      end
    end
  end

  tvr_clock_gate u_last_gate (
    .clk(clk),
    .enable(pending_keep),
    .test_enable(test_enable),
    .gclk(last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_value <= result & width_mask;
  end

endmodule
