// -----------------------------------------------------------------------------
// gold_seq.sv
// Gold sequence generator, twelve bits per RB
// -----------------------------------------------------------------------------
module gold_seq (
  input  logic        clk,
  input  logic        seed,
  input  logic [30:0] c_init,
  input  logic        next_pair,
  input  logic        advance,
  output logic [1:0]  pair_bits
);

  // ---------------------------------------------------------------------------
  // Jump of 1600 steps
  // ---------------------------------------------------------------------------
  // X1_START is x1 after 1600 steps from its fixed seed. Row i of X2_JUMP
  // selects the c_init bits whose sum is x2(1600 + i). Both are printed by
  // scripts/gold_jump.py.
  localparam logic [30:0] X1_START = 31'h5e485840;

  localparam logic [30:0] X2_JUMP [31] = '{
    31'h0099110e,
    31'h0132221c,
    31'h02644438,
    31'h04c88870,
    31'h099110e0,
    31'h132221c0,
    31'h26444380,
    31'h4c888700,
    31'h19110e0f,
    31'h32221c1e,
    31'h6444383c,
    31'h48887077,
    31'h1110e0e1,
    31'h2221c1c2,
    31'h44438384,
    31'h08870707,
    31'h110e0e0e,
    31'h221c1c1c,
    31'h44383838,
    31'h0870707f,
    31'h10e0e0fe,
    31'h21c1c1fc,
    31'h438383f8,
    31'h070707ff,
    31'h0e0e0ffe,
    31'h1c1c1ffc,
    31'h38383ff8,
    31'h70707ff0,
    31'h60e0ffef,
    31'h41c1ffd1,
    31'h0383ffad
  };

  logic [30:0] x2_start;

  always_comb begin
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      x2_start[bit_index] = ^(X2_JUMP[bit_index] & c_init);
    end
  end

  // ---------------------------------------------------------------------------
  // Advance by twelve steps
  // ---------------------------------------------------------------------------
  // Bit i of each state is x(n + i), so the low twelve bits are the RB's output.
  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_next;
  logic [30:0] x2_next;

  always_comb begin
    x1_next[18:0] = x1[30:12];
    x2_next[18:0] = x2[30:12];
    for (int bit_index = 19; bit_index < 31; bit_index++) begin
      x1_next[bit_index] = x1[bit_index - 16] ^ x1[bit_index - 19];
      x2_next[bit_index] = x2[bit_index - 16] ^ x2[bit_index - 17] ^
                           x2[bit_index - 18] ^ x2[bit_index - 19];
    end
  end

  always_ff @(posedge clk) begin
    if (seed) begin
      x1 <= X1_START;
      x2 <= x2_start;
    end else if (advance) begin
      x1 <= x1_next;
      x2 <= x2_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Bits of the current element pair
  // ---------------------------------------------------------------------------
  // The RB's twelve bits shift down by two after each odd element, so the
  // descrambler reads its pair straight from a register.
  logic [11:0] rb_bits;

  always_ff @(posedge clk) begin
    if (seed) begin
      rb_bits <= X1_START[11:0] ^ x2_start[11:0];
    end else if (advance) begin
      rb_bits <= x1_next[11:0] ^ x2_next[11:0];
    end else if (next_pair) begin
      rb_bits <= {2'b00, rb_bits[11:2]};
    end
  end

  assign pair_bits = rb_bits[1:0];

endmodule
