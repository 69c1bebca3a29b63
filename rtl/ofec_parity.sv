module ofec_parity
  import ofec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [ROW_BITS-1:0]     old_bits,
  input  logic [PAYLOAD_BITS-1:0] payload,
  output logic [PARITY_BITS-1:0]  parity
);

  localparam int INFO_BITS = ROW_BITS + PAYLOAD_BITS;
  localparam int CHECK_BITS = PARITY_BITS - 1;
  localparam int FIELD_ORDER = 255;
  localparam logic [8:0] PRIMITIVE = 9'h11d;

  typedef logic [PARITY_BITS-1:0][INFO_BITS-1:0] matrix_t;

  // gf(2^8) arithmetic
  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = '0;
    for (int i = 7; i >= 0; i--) begin
      product = {product[6:0], 1'b0} ^ (product[7] ? PRIMITIVE[7:0] : 8'h00);
      if (b[i]) begin
        product = product ^ a;
      end
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_power(int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent; i++) begin
      value = gf_multiply(value, 8'h02);
    end
    return value;
  endfunction

  // product of (x + beta) over the conjugates beta of alpha^exponent
  function automatic logic [8:0] minimal_polynomial(int exponent);
    logic [8:0][7:0] coefficient;
    logic [7:0] root;
    logic [8:0] polynomial;
    logic closed;
    int power;
    coefficient = '0;
    coefficient[0] = 8'h01;
    power = exponent;
    closed = 1'b0;
    for (int step = 0; step < 8; step++) begin
      if (!closed) begin
        root = gf_alpha_power(power);
        for (int i = 8; i > 0; i--) begin
          coefficient[i] = coefficient[i-1] ^ gf_multiply(coefficient[i], root);
        end
        coefficient[0] = gf_multiply(coefficient[0], root);
        power = (2 * power) % FIELD_ORDER;
        closed = (power == exponent);
      end
    end
    for (int i = 0; i <= 8; i++) begin
      polynomial[i] = coefficient[i][0];
    end
    return polynomial;
  endfunction

  // g(x) = m1(x) m3(x)
  function automatic logic [CHECK_BITS:0] generator_polynomial();
    logic [8:0] m1;
    logic [8:0] m3;
    logic [CHECK_BITS:0] product;
    m1 = minimal_polynomial(1);
    m3 = minimal_polynomial(3);
    product = '0;
    for (int i = 0; i <= 8; i++) begin
      if (m3[i]) begin
        product = product ^ ((CHECK_BITS+1)'(m1) << i);
      end
    end
    return product;
  endfunction

  // column j is x^(16+j) mod g(x), and the extension bit takes u[j] when that remainder has even weight
  function automatic matrix_t parity_matrix();
    logic [CHECK_BITS-1:0] feedback;
    logic [CHECK_BITS-1:0] remainder;
    matrix_t matrix;
    feedback = CHECK_BITS'(generator_polynomial());
    remainder = feedback;
    for (int j = 0; j < INFO_BITS; j++) begin
      for (int i = 0; i < CHECK_BITS; i++) begin
        matrix[i][j] = remainder[i];
      end
      matrix[CHECK_BITS][j] = ~^remainder;
      remainder = {remainder[CHECK_BITS-2:0], 1'b0} ^ (remainder[CHECK_BITS-1] ? feedback : '0);
    end
    return matrix;
  endfunction

  localparam matrix_t MATRIX = parity_matrix();

  // Stage 1 sums each parity bit over PARTS equal ranges of the information bits, so the final XOR
  // in front of the row register stays two levels deep.
  localparam int PARTS = 3;
  localparam int PART_BITS = (INFO_BITS + PARTS - 1) / PARTS;

  logic [INFO_BITS-1:0] information;
  logic [PARTS*PART_BITS-1:0] information_padded;
  logic [PARTS-1:0][PARITY_BITS-1:0] partial_sum;
  logic [PARTS-1:0][PARITY_BITS-1:0] partial_q;

  assign information = {payload, old_bits};
  assign information_padded = (PARTS*PART_BITS)'(information);

  // partial sums
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int i = 0; i < PARITY_BITS; i++) begin
        partial_sum[p][i] = ^(information_padded[PART_BITS*p +: PART_BITS] & PART_BITS'(MATRIX[i] >> (PART_BITS*p)));
      end
    end
  end

  // parity stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_q <= '0;
    end else begin
      partial_q <= partial_sum;
    end
  end

  // final xor
  always_comb begin
    parity = '0;
    for (int p = 0; p < PARTS; p++) begin
      parity = parity ^ partial_q[p];
    end
  end

endmodule
