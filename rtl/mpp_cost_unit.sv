module mpp_cost_unit
  import mpp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load_first,
  input  logic load_lambda,
  input  logic load_second,
  input  logic [STEP_BITS-1:0] step_east,
  input  logic force_east,
  input  logic [STEP_BITS-1:0] fallback_step,
  input  logic [LIMIT_BITS-1:0] bit_limit,
  input  logic [LAMBDAS*LAMBDA_BITS-1:0] lambda_table,
  input  logic [STAGES+3:3] valid,
  input  logic [GROUP_BITS-1:0] group_rate,
  input  logic [GROUP_BITS-1:0] group_sum,
  input  logic [LANES-1:0][SAMPLE_BITS-1:0] source_l2,
  input  logic [LANES-1:0][RESIDUAL_BITS-1:0] rgb_residual_l5,
  input  logic [LANES-1:0][RESIDUAL_BITS-1:0] ycocg_residual_l5,
  input  logic [LANES*SAMPLE_BITS-1:0] rgb_sample,
  input  logic [LANES*SAMPLE_BITS-1:0] ycocg_sample,
  input  logic [LANES*SAMPLE_BITS-1:0] fallback_sample,
  output logic md_cost_valid,
  output logic [COST_BITS-1:0] md_rgb_cost,
  output logic [COST_BITS-1:0] md_ycocg_cost,
  output logic [COST_BITS-1:0] md_fallback_cost,
  output logic md_rgb_yield,
  output logic md_ycocg_yield
);

  localparam int PATHS = 3;
  localparam int MIDPOINT_PATHS = 2;
  localparam int RATE_STAGE = 6;
  localparam int DIFFERENCE_STAGE = STAGES + 1;
  localparam int TREE_STAGE = STAGES + 2;
  localparam int SUM_STAGE = STAGES + 3;
  localparam int MIDPOINT_PRODUCT_BITS = LAMBDA_BITS + WIDTH_SUM_BITS;
  localparam int TRIPLE_BITS = LAMBDA_BITS + 2;
  localparam int FALLBACK_PRODUCT_BITS = LAMBDA_BITS + WIDTH_BITS;

  logic first_clk;
  logic lambda_clk;
  logic second_clk;
  logic difference_clk;
  logic tree_clk;
  logic accumulate_clk;
  logic code_clk;
  logic width_clk;
  logic product_clk;
  logic rate_cost_clk;
  logic cost_clk;
  logic [STEP_BITS-1:0] step_first;
  logic [STEP_BITS-1:0] fallback_step_first;
  logic force_first;
  logic [LIMIT_BITS-1:0] limit_first;
  logic [LAMBDA_BITS-1:0] lambda_midpoint;
  logic [LAMBDA_BITS-1:0] lambda_fallback;
  logic force_second;
  logic [LIMIT_BITS-1:0] limit_second;
  logic [LAMBDA_BITS-1:0] lambda_midpoint_second;
  logic [LAMBDA_BITS-1:0] lambda_fallback_second;
  logic [WIDTH_BITS-1:0] fallback_width_second;
  logic [STAGES:2][LANES-1:0][SAMPLE_BITS-1:0] source_chain;
  logic [PATHS-1:0][LANES*SAMPLE_BITS-1:0] recon;
  logic [PATHS-1:0][LANES-1:0][SAMPLE_BITS-1:0] difference_in;
  logic [PATHS-1:0][LANES-1:0][SAMPLE_BITS-1:0] difference;
  logic [PATHS-1:0][GROUP_SAD_BITS-1:0] group_sad_in;
  logic [PATHS-1:0][GROUP_SAD_BITS-1:0] group_sad;
  logic [PATHS-1:0][SAD_BITS-1:0] sad;
  logic sum_first;
  logic sum_last;
  logic final_sum;
  logic [MIDPOINT_PATHS-1:0][LANES-1:0][RESIDUAL_BITS-1:0] residual;
  logic rate_first;
  logic rate_last;
  logic [MIDPOINT_PATHS-1:0][2:0][CHROMA_BITS-1:0] code_in;
  logic [MIDPOINT_PATHS-1:0][2:0][CHROMA_BITS-1:0] code;
  logic [MIDPOINT_PATHS-1:0][2:0] nonzero_in;
  logic [MIDPOINT_PATHS-1:0][2:0] nonzero;
  logic width_pending;
  logic product_pending;
  logic rate_cost_pending;
  logic [MIDPOINT_PATHS-1:0][WIDTH_SUM_BITS-1:0] width_sum_in;
  logic [MIDPOINT_PATHS-1:0][WIDTH_SUM_BITS-1:0] width_sum;
  logic [MIDPOINT_PATHS-1:0] yield;
  logic [MIDPOINT_PATHS-1:0][MIDPOINT_PRODUCT_BITS-1:0] product;
  logic [TRIPLE_BITS-1:0] lambda_triple;
  logic [FALLBACK_PRODUCT_BITS-1:0] fallback_product;
  logic [PATHS-1:0][PRODUCT_BITS-1:0] rate_cost;
  logic [PATHS-1:0][PRODUCT_BITS-1:0] total;
  logic [PATHS-1:0][COST_BITS-1:0] cost;

  function automatic logic [LAMBDA_BITS-1:0] lambda_lookup(input logic [LAMBDAS*LAMBDA_BITS-1:0] lambdas,
                                                           input logic [STEP_BITS-1:0] step);
    logic [LAMBDA_BITS-1:0] lambda;
    lambda = '0;
    for (int index = 0; index < LAMBDAS; index++)
      if (step == STEP_BITS'(index))
        lambda = lambdas[index * LAMBDA_BITS +: LAMBDA_BITS];
    return lambda;
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] absolute_difference(input logic [SAMPLE_BITS-1:0] first,
                                                                 input logic [SAMPLE_BITS-1:0] second);
    logic [SAMPLE_BITS:0] up;
    logic [SAMPLE_BITS-1:0] down;
    up = {1'b0, first} - {1'b0, second};
    down = second - first;
    return up[SAMPLE_BITS] ? down : up[SAMPLE_BITS-1:0];
  endfunction

  // 0 for q = 0, else one more than the bit length of q, or of ~q where q is negative
  function automatic logic [WIDTH_BITS-1:0] residual_width(input logic [CHROMA_BITS-1:0] magnitude_code,
                                                           input logic any_nonzero);
    logic [WIDTH_BITS-1:0] width;
    width = any_nonzero ? WIDTH_BITS'(1) : '0;
    for (int index = 0; index < CHROMA_BITS; index++)
      if (magnitude_code[index])
        width = WIDTH_BITS'(index + 2);
    return width;
  endfunction

  // the block's own copies, taken at c2 and c3 and again at c(2 + spacing)
  mpp_clock_gate first_gate (.clk, .enable(load_first), .scan_en, .gated_clk(first_clk));

  always_ff @(posedge first_clk) begin
    step_first <= step_east;
    force_first <= force_east;
    fallback_step_first <= fallback_step;
    limit_first <= bit_limit;
  end

  mpp_clock_gate lambda_gate (.clk, .enable(load_lambda), .scan_en, .gated_clk(lambda_clk));

  always_ff @(posedge lambda_clk) begin
    lambda_midpoint <= lambda_lookup(lambda_table, step_first);
    lambda_fallback <= lambda_lookup(lambda_table, fallback_step_first);
  end

  mpp_clock_gate second_gate (.clk, .enable(load_second), .scan_en, .gated_clk(second_clk));

  always_ff @(posedge second_clk) begin
    force_second <= force_first;
    limit_second <= limit_first;
    lambda_midpoint_second <= lambda_midpoint;
    lambda_fallback_second <= lambda_fallback;
    fallback_width_second <= fallback_bits(fallback_step_first);
  end

  // source samples travel with their group, never gated by the force
  assign source_chain[2] = source_l2;

  for (genvar stage = 3; stage <= STAGES; stage++) begin : source_delay
    logic source_clk;
    logic [LANES-1:0][SAMPLE_BITS-1:0] source_q;

    mpp_clock_gate gate (.clk, .enable(valid[stage]), .scan_en, .gated_clk(source_clk));

    always_ff @(posedge source_clk)
      source_q <= source_chain[stage - 1];

    assign source_chain[stage] = source_q;
  end

  // absolute differences while the group is at md_
  assign recon = {fallback_sample, ycocg_sample, rgb_sample};

  always_comb begin
    for (int path = 0; path < PATHS; path++)
      for (int lane = 0; lane < LANES; lane++)
        difference_in[path][lane] = absolute_difference(source_chain[STAGES][lane],
                                                        recon[path][lane * SAMPLE_BITS +: SAMPLE_BITS]);
  end

  mpp_clock_gate difference_gate (.clk, .enable(valid[DIFFERENCE_STAGE]), .scan_en, .gated_clk(difference_clk));

  always_ff @(posedge difference_clk)
    difference <= difference_in;

  // sum of the group
  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      group_sad_in[path] = '0;
      for (int lane = 0; lane < LANES; lane++)
        group_sad_in[path] = group_sad_in[path] + GROUP_SAD_BITS'(difference[path][lane]);
    end
  end

  mpp_clock_gate tree_gate (.clk, .enable(valid[TREE_STAGE]), .scan_en, .gated_clk(tree_clk));

  always_ff @(posedge tree_clk)
    group_sad <= group_sad_in;

  // accumulation of every group but the last, which goes straight into the cost
  assign sum_first = (group_sum == '0);
  assign sum_last = (group_sum == GROUP_BITS'(GROUPS - 1));
  assign final_sum = valid[SUM_STAGE] & sum_last;

  mpp_clock_gate accumulate_gate (.clk, .enable(valid[SUM_STAGE] & ~sum_last), .scan_en, .gated_clk(accumulate_clk));

  always_ff @(posedge accumulate_clk) begin
    for (int path = 0; path < PATHS; path++)
      sad[path] <= (sum_first ? '0 : sad[path]) + SAD_BITS'(group_sad[path]);
  end

  // widest residual of each component, collected while the group leaves l5
  assign residual = {ycocg_residual_l5, rgb_residual_l5};
  assign rate_first = (group_rate == '0);
  assign rate_last = (group_rate == GROUP_BITS'(GROUPS - 1));

  always_comb begin
    for (int path = 0; path < MIDPOINT_PATHS; path++) begin
      for (int component = 0; component < 3; component++) begin
        code_in[path][component] = rate_first ? '0 : code[path][component];
        nonzero_in[path][component] = rate_first ? 1'b0 : nonzero[path][component];
        for (int lane = 0; lane < LANES; lane++) begin
          if (component_at(group_rate, lane) == 2'(component)) begin
            code_in[path][component] = code_in[path][component]
                                     | (residual[path][lane][CHROMA_BITS-1:0] ^ {CHROMA_BITS{residual[path][lane][RESIDUAL_BITS-1]}});
            nonzero_in[path][component] = nonzero_in[path][component] | (residual[path][lane] != '0);
          end
        end
      end
    end
  end

  mpp_clock_gate code_gate (.clk, .enable(valid[RATE_STAGE]), .scan_en, .gated_clk(code_clk));

  always_ff @(posedge code_clk) begin
    code <= code_in;
    nonzero <= nonzero_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_pending <= 1'b0;
      product_pending <= 1'b0;
      rate_cost_pending <= 1'b0;
    end else begin
      width_pending <= valid[RATE_STAGE] & rate_last;
      product_pending <= width_pending;
      rate_cost_pending <= product_pending;
    end
  end

  // rate = 12 + 16 * (sum of the three widths), kept as that sum
  always_comb begin
    for (int path = 0; path < MIDPOINT_PATHS; path++) begin
      width_sum_in[path] = '0;
      for (int component = 0; component < 3; component++)
        width_sum_in[path] = width_sum_in[path]
                           + WIDTH_SUM_BITS'(residual_width(code[path][component], nonzero[path][component]));
    end
  end

  mpp_clock_gate width_gate (.clk, .enable(width_pending), .scan_en, .gated_clk(width_clk));

  always_ff @(posedge width_clk)
    width_sum <= width_sum_in;

  // lambda x rate as 4 * (4 * lambda * widths + 3 * lambda), and the fallback rate as 48 * bits
  mpp_clock_gate product_gate (.clk, .enable(product_pending), .scan_en, .gated_clk(product_clk));

  always_ff @(posedge product_clk) begin
    for (int path = 0; path < MIDPOINT_PATHS; path++) begin
      yield[path] <= force_second | ({width_sum[path], 4'b1100} > limit_second);
      product[path] <= MIDPOINT_PRODUCT_BITS'(lambda_midpoint_second) * MIDPOINT_PRODUCT_BITS'(width_sum[path]);
    end
    lambda_triple <= {1'b0, lambda_midpoint_second, 1'b0} + TRIPLE_BITS'(lambda_midpoint_second);
    fallback_product <= FALLBACK_PRODUCT_BITS'(lambda_fallback_second) * FALLBACK_PRODUCT_BITS'(fallback_width_second);
  end

  mpp_clock_gate rate_cost_gate (.clk, .enable(rate_cost_pending), .scan_en, .gated_clk(rate_cost_clk));

  always_ff @(posedge rate_cost_clk) begin
    for (int path = 0; path < MIDPOINT_PATHS; path++)
      rate_cost[path] <= (PRODUCT_BITS'(product[path]) << 4) + (PRODUCT_BITS'(lambda_triple) << 2);
    rate_cost[2] <= (PRODUCT_BITS'(fallback_product) << 5) + (PRODUCT_BITS'(fallback_product) << 4);
  end

  // cost, saturated to 20 bits
  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      total[path] = PRODUCT_BITS'(sad[path]) + PRODUCT_BITS'(group_sad[path]) + rate_cost[path];
      cost[path] = (total[path][PRODUCT_BITS-1:COST_BITS] != '0) ? '1 : total[path][COST_BITS-1:0];
    end
    for (int path = 0; path < MIDPOINT_PATHS; path++)
      if (yield[path])
        cost[path] = '1;
  end

  mpp_clock_gate cost_gate (.clk, .enable(final_sum), .scan_en, .gated_clk(cost_clk));

  always_ff @(posedge cost_clk) begin
    md_rgb_cost <= cost[0];
    md_ycocg_cost <= cost[1];
    md_fallback_cost <= cost[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md_cost_valid <= 1'b0;
      md_rgb_yield <= 1'b0;
      md_ycocg_yield <= 1'b0;
    end else begin
      md_cost_valid <= final_sum;
      if (final_sum) begin
        md_rgb_yield <= yield[0];
        md_ycocg_yield <= yield[1];
      end
    end
  end

endmodule
