// Fit lane window sums

module tvr_fit_sums (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        x_set,
  input  logic        read_on_x_next,
  input  logic [2:0]  read_index_next,
  input  logic        read_on_x,
  input  logic [2:0]  read_index,
  input  logic        update,
  input  logic        update_subtract,
  input  logic [45:0] term,
  input  logic        keep_last,
  input  logic        hold_read,
  input  logic [15:0] u_value,
  input  logic        restart_x,
  input  logic        restart_y,
  input  logic        clear_x,
  output logic [45:0] held_value,
  output logic [2:0]  held_kind,
  output logic        held_new
);

  // S1, S2, S3, S4, P0, P1, P2 of sets A and B; index 7 reads u
  localparam int SUMS = 7;
  localparam int WIDTHS [SUMS] = '{22, 38, 46, 46, 16, 32, 40};
  localparam logic [2:0] INDEX_U = 3'd7;

  logic [45:0] stored [2][SUMS];

  // Register the read select one-hot, one line per sum, so that no control
  // bit fans out over the whole read multiplexer
  logic             read_set_next;
  logic [SUMS-1:0]  select [2];
  logic             select_u;
  logic             read_set;

  assign read_set_next = read_on_x_next ? x_set : ~x_set;
  assign read_set = read_on_x ? x_set : ~x_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select[0] <= '0;
      select[1] <= '0;
      select_u <= 1'b0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        for (int index = 0; index < SUMS; index++) begin
          select[set][index] <= (read_set_next == 1'(set)) && (read_index_next == 3'(index));
        end
      end
      select_u <= (read_index_next == INDEX_U);
    end
  end

  // Read port
  logic [45:0] read_value;

  always_comb begin
    read_value = select_u ? 46'(u_value) : '0;
    for (int set = 0; set < 2; set++) begin
      for (int index = 0; index < SUMS; index++) begin
        read_value = read_value | (stored[set][index] & {46{select[set][index]}});
      end
    end
  end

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

  // Hold the operand of the normalizer: the final sum of an update that
  // keeps it, without the bits above its width that a transient can carry,
  // or a value read from the port
  logic        held_clock;
  logic [45:0] width_mask;

  always_comb begin
    width_mask = '0;
    for (int index = 0; index < SUMS; index++) begin
      if (pending_index == 3'(index)) begin
        width_mask = (46'd1 << WIDTHS[index]) - 46'd1;
      end
    end
  end

  tvr_clock_gate u_held_gate (
    .clk(clk),
    .enable(pending_keep || hold_read),
    .test_enable(test_enable),
    .gclk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (pending_keep) begin
      held_value <= result & width_mask;
      held_kind <= pending_index;
    end else begin
      held_value <= read_value;
      held_kind <= read_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_new <= 1'b0;
    end else begin
      held_new <= pending_keep || hold_read;
    end
  end

endmodule
