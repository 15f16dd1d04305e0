// The PE adds the product of an activation and a weight to the incoming sum
// with a single rounding. Stage M multiplies the activation by the weight of
// the bank that the beat carries. Stage A orders the product and the incoming
// sum by magnitude and aligns the smaller one, and stage N adds, normalizes and
// rounds to FP32. With SUM_STAGES = 3 a register splits stage N after the adder.
module pe
  import gemm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        wt_we,
  input  logic        wt_bank,
  input  logic [15:0] wt_data,

  input  logic        act_valid,
  input  logic        act_bank,
  input  logic [15:0] act_data,

  input  logic [31:0] sum_in,
  output logic        sum_valid,
  output logic [31:0] sum_out
);

  // Weight banks
  logic        bank0_clk;
  logic        bank1_clk;
  logic [15:0] bank0;
  logic [15:0] bank1;

  clock_gate u_bank0_gate (
    .clk        (clk),
    .enable     (wt_we && !wt_bank),
    .test_enable(scan_en),
    .gated_clk  (bank0_clk)
  );

  clock_gate u_bank1_gate (
    .clk        (clk),
    .enable     (wt_we && wt_bank),
    .test_enable(scan_en),
    .gated_clk  (bank1_clk)
  );

  always_ff @(posedge bank0_clk) begin
    bank0 <= wt_data;
  end

  always_ff @(posedge bank1_clk) begin
    bank1 <= wt_data;
  end

  // Operand decode
  logic [15:0] weight_sel;
  logic [7:0]  act_exp;
  logic [7:0]  wt_exp;
  logic        act_zero;
  logic        wt_zero;
  logic        act_max;
  logic        wt_max;
  logic        act_nan;
  logic        wt_nan;
  logic        act_inf;
  logic        wt_inf;

  assign weight_sel = act_bank ? bank1 : bank0;
  assign act_exp = act_data[14:7];
  assign wt_exp = weight_sel[14:7];
  assign act_zero = (act_exp == 8'd0);
  assign wt_zero = (wt_exp == 8'd0);
  assign act_max = (act_exp == 8'hFF);
  assign wt_max = (wt_exp == 8'hFF);
  assign act_nan = act_max && (act_data[6:0] != 7'd0);
  assign wt_nan = wt_max && (weight_sel[6:0] != 7'd0);
  assign act_inf = act_max && (act_data[6:0] == 7'd0);
  assign wt_inf = wt_max && (weight_sel[6:0] == 7'd0);

  // Exact product
  logic [15:0] mant_product;
  logic        product_high;
  logic [9:0]  exp_sum;
  logic [9:0]  m_exp;
  logic [14:0] m_frac;
  logic        m_sign;
  logic        m_nan;
  logic        m_inf;
  logic        m_zero;

  assign mant_product = {1'b1, act_data[6:0]} * {1'b1, weight_sel[6:0]};
  assign product_high = mant_product[15];
  assign exp_sum = 10'(act_exp) + 10'(wt_exp) - 10'd127;
  assign m_exp = exp_sum + 10'(product_high);
  assign m_frac = product_high ? mant_product[14:0] : {mant_product[13:0], 1'b0};
  assign m_sign = act_data[15] ^ weight_sel[15];
  assign m_nan = act_nan || wt_nan || (act_inf && wt_zero) || (act_zero && wt_inf);
  assign m_inf = act_inf || wt_inf;
  assign m_zero = act_zero || wt_zero;

  // Product register
  logic        product_clk;
  logic        product_valid;
  logic        product_sign;
  logic [9:0]  product_exp;
  logic [14:0] product_frac;
  logic        product_nan;
  logic        product_inf;
  logic        product_zero;

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (act_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= act_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    product_sign <= m_sign;
    product_exp <= m_exp;
    product_frac <= m_frac;
    product_nan <= m_nan;
    product_inf <= m_inf;
    product_zero <= m_zero;
  end

  // Incoming sum decode
  logic [7:0]  sum_exp;
  logic        sum_zero;
  logic        sum_max;
  logic        sum_nan;
  logic        sum_inf;

  assign sum_exp = sum_in[30:23];
  assign sum_zero = (sum_exp == 8'd0);
  assign sum_max = (sum_exp == 8'hFF);
  assign sum_nan = sum_max && (sum_in[22:0] != 23'd0);
  assign sum_inf = sum_max && (sum_in[22:0] == 23'd0);

  // Special results
  // Only two zero addends or an exact cancellation give a zero here. Tiny
  // results are flushed after rounding in stage N.
  logic a_nan;
  logic a_inf;
  logic a_inf_sign;
  logic a_zero;
  logic a_zero_sign;

  assign a_nan = product_nan || sum_nan || (product_inf && sum_inf && (product_sign != sum_in[31]));
  assign a_inf = product_inf || sum_inf;
  assign a_inf_sign = product_inf ? product_sign : sum_in[31];
  assign a_zero_sign = product_sign && sum_in[31];

  // Order by magnitude
  // The larger magnitude goes first and keeps its sign, and stage N never
  // has to negate a difference.
  logic [23:0] product_sig;
  logic [23:0] sum_sig;
  logic [9:0]  exp_diff;
  logic [9:0]  exp_diff_reverse;
  logic        exp_greater;
  logic        exp_equal;
  logic        sig_greater_equal;
  logic        sig_equal;
  logic        product_big;
  logic        effective_sub;

  assign product_sig = product_zero ? 24'd0 : {1'b1, product_frac, 8'd0};
  assign sum_sig = sum_zero ? 24'd0 : {1'b1, sum_in[22:0]};
  assign exp_diff = product_exp - 10'(sum_exp);
  assign exp_diff_reverse = 10'(sum_exp) - product_exp;
  assign exp_greater = !exp_diff[9] && (exp_diff != 10'd0);
  assign exp_equal = (exp_diff == 10'd0);
  assign sig_greater_equal = (product_sig >= sum_sig);
  assign sig_equal = (product_sig == sum_sig);
  assign effective_sub = product_sign ^ sum_in[31];
  assign product_big = sum_zero || (!product_zero && (exp_greater || (exp_equal && sig_greater_equal)));

  assign a_zero = (product_zero && sum_zero)
               || (effective_sub && !product_zero && !sum_zero && exp_equal && sig_equal);

  // Swap and align
  logic        a_sign;
  logic [9:0]  a_exp;
  logic [22:0] a_big_frac;
  logic [23:0] small_sig;
  logic [9:0]  shift_full;
  logic [4:0]  shift;
  logic [25:0] a_aligned;
  logic [23:0] below_window;
  logic        a_sticky;

  assign a_sign = product_big ? product_sign : sum_in[31];
  assign a_exp = product_big ? product_exp : 10'(sum_exp);
  assign a_big_frac = product_big ? product_sig[22:0] : sum_sig[22:0];
  assign small_sig = product_big ? sum_sig : product_sig;
  assign shift_full = product_big ? exp_diff : exp_diff_reverse;
  assign shift = (shift_full[9:5] != 5'd0) ? 5'd31 : shift_full[4:0];
  assign a_aligned = {small_sig, 2'b00} >> shift;

  // Sticky mask below the round bit
  for (genvar j = 0; j < 24; j++) begin : g_sticky
    assign below_window[j] = (shift > 5'(j + 2));
  end

  assign a_sticky = |(small_sig & below_window);

  // Smaller addend, inverted for a subtraction
  // Bits 2:0 of the addends hold guard, round and sticky.
  logic [26:0] a_small_addend;

  assign a_small_addend = effective_sub ? ~{a_aligned, a_sticky} : {a_aligned, a_sticky};

  // Align register
  logic        align_clk;
  logic        align_valid;
  logic        align_sub;
  logic        align_sign;
  logic [9:0]  align_exp;
  logic [22:0] align_big_frac;
  logic [26:0] align_small;
  logic        align_nan;
  logic        align_inf;
  logic        align_inf_sign;
  logic        align_zero;
  logic        align_zero_sign;

  clock_gate u_align_gate (
    .clk        (clk),
    .enable     (product_valid),
    .test_enable(scan_en),
    .gated_clk  (align_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= product_valid;
    end
  end

  always_ff @(posedge align_clk) begin
    align_sub <= effective_sub;
    align_sign <= a_sign;
    align_exp <= a_exp;
    align_big_frac <= a_big_frac;
    align_small <= a_small_addend;
    align_nan <= a_nan;
    align_inf <= a_inf;
    align_inf_sign <= a_inf_sign;
    align_zero <= a_zero;
    align_zero_sign <= a_zero_sign;
  end

  // Add with leading-zero anticipation
  logic [27:0] big_addend;
  logic [27:0] small_addend;
  logic [27:0] raw_sum;
  logic [4:0]  lead_count;

  assign big_addend = {2'b01, align_big_frac, 3'b000};
  assign small_addend = {align_sub, align_small};
  assign raw_sum = big_addend + small_addend + 28'(align_sub);

  lza #(
    .WIDTH(28),
    .COUNT_WIDTH(5)
  ) u_lza (
    .a    (big_addend),
    .b    (small_addend),
    .count(lead_count)
  );

  // Optional split of stage N
  logic        round_valid;
  logic [27:0] round_sum;
  logic [4:0]  round_count;
  logic        round_sign;
  logic [9:0]  round_exp;
  logic        round_nan;
  logic        round_inf;
  logic        round_inf_sign;
  logic        round_zero;
  logic        round_zero_sign;

  if (SUM_STAGES == 3) begin : g_split
    logic split_clk;

    clock_gate u_split_gate (
      .clk        (clk),
      .enable     (align_valid),
      .test_enable(scan_en),
      .gated_clk  (split_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        round_valid <= 1'b0;
      end else begin
        round_valid <= align_valid;
      end
    end

    always_ff @(posedge split_clk) begin
      round_sum <= raw_sum;
      round_count <= lead_count;
      round_sign <= align_sign;
      round_exp <= align_exp;
      round_nan <= align_nan;
      round_inf <= align_inf;
      round_inf_sign <= align_inf_sign;
      round_zero <= align_zero;
      round_zero_sign <= align_zero_sign;
    end
  end else begin : g_direct
    assign round_valid = align_valid;
    assign round_sum = raw_sum;
    assign round_count = lead_count;
    assign round_sign = align_sign;
    assign round_exp = align_exp;
    assign round_nan = align_nan;
    assign round_inf = align_inf;
    assign round_inf_sign = align_inf_sign;
    assign round_zero = align_zero;
    assign round_zero_sign = align_zero_sign;
  end

  // Normalize
  // The anticipated count may be one short, and the last one-bit shift
  // corrects it. The leading one then sits at bit 27.
  logic [27:0] shifted;
  logic        short_by_one;
  logic [27:0] normalized;

  assign shifted = round_sum << round_count;
  assign short_by_one = !shifted[27];
  assign normalized = short_by_one ? {shifted[26:0], 1'b0} : shifted;

  // Round to nearest even
  logic [23:0] mant;
  logic        round_bit;
  logic        sticky_bit;
  logic        round_up;
  logic [24:0] mant_next;
  logic        mant_carry;
  logic [22:0] frac_rounded;

  assign mant = normalized[27:4];
  assign round_bit = normalized[3];
  assign sticky_bit = |normalized[2:0];
  assign round_up = round_bit && (sticky_bit || mant[0]);
  assign mant_next = 25'(mant) + 25'd1;
  assign mant_carry = round_up && mant_next[24];
  assign frac_rounded = round_up ? mant_next[22:0] : mant[22:0];

  // Result exponent and range
  // We form three candidates and their range checks beside the shifter, and
  // the one-bit correction and the rounding carry only select among them.
  logic [2:0][9:0] exp_candidate;
  logic [2:0]      overflow_candidate;
  logic [2:0]      underflow_candidate;
  logic [9:0]      exp_final;
  logic            overflow;
  logic            underflow;
  logic [31:0]     n_result;

  assign exp_candidate[1] = round_exp + 10'd1 - 10'(round_count);
  assign exp_candidate[0] = exp_candidate[1] - 10'd1;
  assign exp_candidate[2] = exp_candidate[1] + 10'd1;

  for (genvar e = 0; e < 3; e++) begin : g_range
    assign overflow_candidate[e] = !exp_candidate[e][9] && (exp_candidate[e] >= 10'd255);
    assign underflow_candidate[e] = exp_candidate[e][9] || (exp_candidate[e] == 10'd0);
  end

  always_comb begin
    case ({short_by_one, mant_carry})
      2'b10: begin
        exp_final = exp_candidate[0];
        overflow = overflow_candidate[0];
        underflow = underflow_candidate[0];
      end
      2'b01: begin
        exp_final = exp_candidate[2];
        overflow = overflow_candidate[2];
        underflow = underflow_candidate[2];
      end
      default: begin
        exp_final = exp_candidate[1];
        overflow = overflow_candidate[1];
        underflow = underflow_candidate[1];
      end
    endcase
  end

  // Special cases
  always_comb begin
    if (round_nan) begin
      n_result = 32'h7FC0_0000;
    end else if (round_inf) begin
      n_result = {round_inf_sign, 8'hFF, 23'd0};
    end else if (round_zero) begin
      n_result = {round_zero_sign, 31'd0};
    end else if (overflow) begin
      n_result = {round_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      n_result = {round_sign, 31'd0};
    end else begin
      n_result = {round_sign, exp_final[7:0], frac_rounded};
    end
  end

  // Sum register
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (round_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= round_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_out <= n_result;
  end

endmodule
