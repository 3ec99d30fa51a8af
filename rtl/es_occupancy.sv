module es_occupancy
  import es_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        buffer_init,
  input  logic [10:0] free_cells,
  input  logic [3:0]  cfg_smooth_weight,
  output logic [10:0] occupancy
);

  localparam logic [10:0] TOTAL_CELLS = 11'(NUM_BANKS * BANK_CELLS);

  logic [10:0] used_cells;
  logic [3:0]  weight;
  logic [25:0] used_scaled;
  logic [14:0] fraction_mask;
  logic [14:0] upper_fill;
  logic [27:0] used_term;
  logic [27:0] sum_part;
  logic [27:0] carry_part;
  logic [3:0]  top_sum;
  logic        wrapped;
  logic [15:0] fraction_sum;
  logic        fraction_carry;
  logic        fraction_zero;
  logic [27:0] sum_inverted;
  logic [27:0] carry_inverted;
  logic [27:0] first_sum;
  logic [27:0] first_carry;
  logic [27:0] second_sum;
  logic [27:0] second_carry;
  logic [27:0] third_sum;
  logic [27:0] third_carry;
  logic [10:0] average;

  // filter input
  // The used count enters the filter one cycle late so that the subtract and
  // the weight shift stay out of the loop below. U * 2^(16 - w) is kept
  // without its top and bottom bits, which are zero for w up to 15. The
  // weight is registered with the terms derived from it, so that a new
  // weight reaches all of them in the same cycle.
  assign used_cells = TOTAL_CELLS - free_cells;

  always_ff @(posedge clk) begin
    weight <= cfg_smooth_weight;
    fraction_mask <= 15'((16'h1 << cfg_smooth_weight) - 16'h1);
    upper_fill <= ~(15'h7fff >> cfg_smooth_weight);
  end

  // The free count reads 0 until the initialisation's last cycle, while the
  // buffer is empty, so the used count is held at 0 meanwhile.
  always_ff @(posedge clk) begin
    if (!core_rst_n || buffer_init) begin
      used_scaled <= 26'b0;
    end else begin
      used_scaled <= 26'({used_cells, 15'b0} >> cfg_smooth_weight);
    end
  end

  // filter loop
  // A is held in carry-save form (sum_part + carry_part, modulo 2^28) to keep
  // carry propagation out of the loop. A + floor((U * 2^16 - A) / 2^w) is
  // formed as A - ceil(A / 2^w) + U * 2^(16 - w). ceil(A / 2^w) is the sum of
  // both parts shifted, plus the carry out of their low w bits, plus one
  // unless those w bits of A are zero. Both negations are by complement, and
  // their two +1 absorb the carry and the zero test.
  assign fraction_sum = {1'b0, sum_part[14:0] & fraction_mask} + {1'b0, carry_part[14:0] & fraction_mask};
  assign fraction_carry = (fraction_sum & ~{1'b0, fraction_mask}) != 16'b0;
  assign fraction_zero = (fraction_sum[14:0] & fraction_mask) == 15'b0;

  // A stays below 2^27, so the top three bits of the parts tell whether their
  // sum has wrapped past 2^28. After a wrap, ones are shifted in at the top,
  // which removes the lost 2^28 from the shifted value.
  assign top_sum = {1'b0, sum_part[27:25]} + {1'b0, carry_part[27:25]};
  assign wrapped = top_sum >= 4'd4;

  assign sum_inverted = ~((sum_part >> weight) | (wrapped ? {upper_fill, 13'b0} : 28'b0));
  assign carry_inverted = ~(carry_part >> weight);

  // three carry-save levels
  assign used_term = {1'b0, used_scaled, 1'b0};
  assign first_sum = sum_part ^ carry_part ^ used_term;
  assign first_carry = {(sum_part[26:0] & carry_part[26:0]) | (sum_part[26:0] & used_term[26:0]) | (carry_part[26:0] & used_term[26:0]), 1'b0};
  assign second_sum = sum_inverted ^ carry_inverted ^ first_sum;
  assign second_carry = {(sum_inverted[26:0] & carry_inverted[26:0]) | (sum_inverted[26:0] & first_sum[26:0]) | (carry_inverted[26:0] & first_sum[26:0]), !fraction_carry};
  assign third_sum = second_sum ^ second_carry ^ first_carry;
  assign third_carry = {(second_sum[26:0] & second_carry[26:0]) | (second_sum[26:0] & first_carry[26:0]) | (second_carry[26:0] & first_carry[26:0]), fraction_zero};

  // The average restarts from zero while the buffer is initialised, because
  // the buffer is empty afterwards, also after a link error.
  always_ff @(posedge clk) begin
    if (!core_rst_n || buffer_init) begin
      sum_part <= 28'b0;
      carry_part <= 28'b0;
    end else begin
      sum_part <= third_sum;
      carry_part <= third_carry;
    end
  end

  // integer part, one cycle after the loop
  assign average = 11'((sum_part + carry_part) >> 16);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      occupancy <= 11'b0;
    end else begin
      occupancy <= average;
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!core_rst_n) free_cells <= TOTAL_CELLS);

endmodule
