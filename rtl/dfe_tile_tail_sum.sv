// Tail cancellation of one symbol over R4 and R5.
//
// Each tail term is c or 3c, picked by whether the tentative decision is an
// outer level, and inverted for the positive levels. The +1 that completes each negation goes into the
// free bit 0 of a carry word: a tree of N_TAIL + 1 operands has N_TAIL - 1
// compressors plus the adder's carry-in, one slot per term. R4 reduces the
// operands to four words, and R5 does the rest, the adder and the saturation.
module dfe_tile_tail_sum
  import dfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [7:0]                symbol_i,
  input  logic [N_TAIL-1:0]         sign_i,
  input  logic [N_TAIL-1:0]         outer_i,
  input  logic [N_TAIL-1:0][7:0]    tap_i,
  input  logic [N_TAIL-1:0][9:0]    tap_triple_i,
  // verilator lint_off UNUSEDSIGNAL
  // Only the taps whose +1 is added from the R4 register are read.
  input  logic [N_TAIL-1:0]         late_sign_i,
  // verilator lint_on UNUSEDSIGNAL

  output logic [10:0]               cancelled_o
);

  // Operands left after the given number of 3:2 levels
  function automatic int remaining(int operands, int levels);
    int count;
    count = operands;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int levels_down_to(int operands, int target);
    int count;
    int levels;
    count = operands;
    levels = 0;
    while (count > target) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  // Significant width of a word after the given number of levels. Terms are
  // 10-bit and x is 8-bit, a sum word is as wide as its widest input and a
  // carry word one bit wider. Bits above that repeat the sign.
  function automatic int word_width(int operands, int levels, int index);
    int width [64];
    int next [64];
    int count;
    int groups;
    int widest;
    int found;
    count = operands;
    for (int i = 0; i < operands; i++)
      width[i] = (i < operands - 1) ? 10 : 8;
    for (int level = 0; level < levels; level++) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        widest = width[3*group];
        if (width[3*group+1] > widest)
          widest = width[3*group+1];
        if (width[3*group+2] > widest)
          widest = width[3*group+2];
        next[2*group] = widest;
        next[2*group+1] = widest + 1;
      end
      for (int rest = 3 * groups; rest < count; rest++)
        next[rest-groups] = width[rest];
      count = count - groups;
      for (int i = 0; i < count; i++)
        width[i] = next[i];
    end
    found = 0;
    for (int i = 0; i < count; i++)
      if (i == index)
        found = width[i];
    return found;
  endfunction

  // Slot of a word after the given number of levels when it is a carry
  // word, -1 when it is a sum word or an operand
  function automatic int carry_slot(int operands, int levels, int index);
    int position;
    int count;
    int groups;
    position = index;
    for (int level = levels - 1; level >= 0; level--) begin
      count = remaining(operands, level);
      groups = count / 3;
      if (position < 2 * groups)
        return (position % 2 == 1) ? operands - count + position / 2 : -1;
      position = position + groups;
    end
    return -1;
  endfunction

  // A slot is left open in R4 when its carry word goes to the R4 register
  // without passing another compressor. Its +1 is added in R5 from the R4
  // copy of the decision signs, which the tile keeps anyway, so that no bit
  // is registered twice.
  function automatic bit open_slot(int operands, int levels, int slot);
    bit open;
    open = 1'b0;
    for (int word = 0; word < remaining(operands, levels); word++)
      if (carry_slot(operands, levels, word) == slot)
        open = 1'b1;
    return open;
  endfunction

  // Two's complement width of the full sum: |x| <= 128, |term| <= 384
  function automatic int sum_width(int magnitude);
    int width;
    width = 1;
    while ((1 << (width - 1)) <= magnitude)
      width++;
    return width;
  endfunction

  localparam int WIDTH = sum_width(384 * N_TAIL + 128);
  localparam int OPERANDS = N_TAIL + 1;
  localparam int LEVELS = levels_down_to(OPERANDS, 2);
  localparam int EARLY_LEVELS = levels_down_to(OPERANDS, 4);
  localparam int STORED = remaining(OPERANDS, EARLY_LEVELS);
  localparam int LATE_FIRST = OPERANDS - STORED;

  // Tail terms
  logic [OPERANDS-1:0][WIDTH-1:0] operand;
  logic [N_TAIL-1:0] slot;

  for (genvar tap = 0; tap < N_TAIL; tap++) begin : g_term
    logic [9:0] magnitude;

    assign magnitude = outer_i[tap] ? tap_triple_i[tap] : 10'(signed'(tap_i[tap]));
    assign operand[tap] = WIDTH'(signed'(magnitude)) ^ {WIDTH{sign_i[tap]}};

    if (tap < LATE_FIRST && !open_slot(OPERANDS, EARLY_LEVELS, tap)) begin : g_early_slot
      assign slot[tap] = sign_i[tap];
    end else begin : g_late_slot
      assign slot[tap] = late_sign_i[tap];
    end
  end

  assign operand[N_TAIL] = WIDTH'(signed'(symbol_i));

  logic [STORED-1:0][WIDTH-1:0] stored_sum;

  // Compressor levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = remaining(OPERANDS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int FIRST_SLOT = OPERANDS - COUNT;

    logic [COUNT-1:0][WIDTH-1:0] source;
    // verilator lint_off UNUSEDSIGNAL
    // Open slots and repeated sign bits are not stored.
    logic [COUNT-GROUPS-1:0][WIDTH-1:0] result;
    // verilator lint_on UNUSEDSIGNAL

    if (level == 0) begin : g_terms
      assign source = operand;
    end else if (level == EARLY_LEVELS) begin : g_stored
      assign source = stored_sum;
    end else begin : g_previous
      assign source = g_level[level-1].result;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_compressor
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first = source[3*group];
      assign second = source[3*group+1];
      assign third = source[3*group+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign result[2*group] = first ^ second ^ third;

      if (level < EARLY_LEVELS && open_slot(OPERANDS, EARLY_LEVELS, FIRST_SLOT + group)) begin : g_open
        assign result[2*group+1] = {majority, 1'b0};
      end else begin : g_filled
        assign result[2*group+1] = {majority, slot[FIRST_SLOT+group]};
      end
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
      assign result[rest-GROUPS] = source[rest];
    end
  end

  // R4 register
  // Each word is stored at its significant width and sign-extended in R5.
  for (genvar word = 0; word < STORED; word++) begin : g_stored
    localparam int SIGNIFICANT = word_width(OPERANDS, EARLY_LEVELS, word);
    localparam int KEPT = (SIGNIFICANT < WIDTH) ? SIGNIFICANT : WIDTH;
    localparam int SLOT = carry_slot(OPERANDS, EARLY_LEVELS, word);

    if (SLOT >= 0) begin : g_carry
      logic [KEPT-1:1] upper;

      always_ff @(posedge clk) begin
        if (!rst_n)
          upper <= '0;
        else
          upper <= g_level[EARLY_LEVELS-1].result[word][KEPT-1:1];
      end

      assign stored_sum[word] = WIDTH'(signed'({upper, slot[SLOT]}));
    end else begin : g_whole
      logic [KEPT-1:0] whole;

      always_ff @(posedge clk) begin
        if (!rst_n)
          whole <= '0;
        else
          whole <= g_level[EARLY_LEVELS-1].result[word][KEPT-1:0];
      end

      assign stored_sum[word] = WIDTH'(signed'(whole));
    end
  end

  // Carry-propagate add and saturation
  logic [WIDTH-1:0] total;
  logic [10:0] cancelled;

  assign total = g_level[LEVELS-1].result[0] + g_level[LEVELS-1].result[1] + WIDTH'(slot[N_TAIL-1]);

  always_comb begin
    if (total[WIDTH-1:10] == '0 || total[WIDTH-1:10] == '1)
      cancelled = total[10:0];
    else if (total[WIDTH-1])
      cancelled = 11'h400;
    else
      cancelled = 11'h3ff;
  end

  // R5 register
  always_ff @(posedge clk) begin
    if (!rst_n)
      cancelled_o <= '0;
    else
      cancelled_o <= cancelled;
  end

endmodule
