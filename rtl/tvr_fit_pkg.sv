// Fit lane control encodings

package tvr_fit_pkg;

  // Multiplier operand a
  typedef enum logic [3:0] {
    A_NONE,
    A_U_X,
    A_U_Y,
    A_U_LEAVE,
    A_Y_X,
    A_Y_Y,
    A_Y_LEAVE,
    A_PRODUCT,
    A_NORM,
    A_COUNT,
    A_BANK0,
    A_BANK1
  } a_source_t;

  // Multiplier operand b
  typedef enum logic [3:0] {
    B_NONE,
    B_U_X,
    B_U_Y,
    B_U_LEAVE,
    B_PRODUCT,
    B_NORM,
    B_BANK0,
    B_BANK1,
    B_BANK2,
    B_RECIP
  } b_source_t;

  // Term added to a window sum
  typedef enum logic [3:0] {
    T_U_X,
    T_U_Y,
    T_U_LEAVE,
    T_Y_X,
    T_Y_Y,
    T_Y_LEAVE,
    T_LOW,
    T_SHIFT8,
    T_SHIFT24
  } term_source_t;

  // Window sums of one set
  typedef enum logic [2:0] {
    SUM_S1,
    SUM_S2,
    SUM_S3,
    SUM_S4,
    SUM_P0,
    SUM_P1,
    SUM_P2,
    SUM_U
  } sum_t;

  // Register file targets
  typedef enum logic [2:0] {
    R_NONE,
    R_BANK_A0,
    R_BANK_A1,
    R_BANK_B0,
    R_BANK_B1,
    R_BANK_B2,
    R_G
  } register_t;

  // Register file write data
  typedef enum logic [1:0] {
    W_NORM,
    W_PRODUCT,
    W_ADDER
  } write_source_t;

  // Control word of one step
  typedef struct packed {
    logic          a_load;
    logic          b_load;
    a_source_t     a_source;
    b_source_t     b_source;
    logic          update;
    logic          update_subtract;
    logic          on_x;
    sum_t          sum_select;
    term_source_t  term_source;
    logic          keep_last;
    logic          norm_read;
    register_t     write_target;
    write_source_t write_source;
    logic          hold_load;
    logic          adder_from_g;
    logic          adder_from_sum;
    logic          negate_x;
    logic          divide_start;
    logic          fix_velocity;
    logic          fix_acceleration;
    logic          finish;
  } control_t;

endpackage
