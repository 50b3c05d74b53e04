// ----------------------------------------------------------------------
// psd_stimulus_pkg.sv    Random source and tile builders
// ----------------------------------------------------------------------

package psd_stimulus_pkg;

  import psd_model_pkg::*;

  // ----------------------------------------------------------------------
  // Random source
  // ----------------------------------------------------------------------

  // The bench keeps its generator apart from the simulator's, so that both
  // simulators and every start state of the design see the same stimulus
  class psd_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e37_79b9;
      if (state == 0)
        state = 32'h1234_5678;
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      return (limit == 0) ? 0 : next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] features();
      logic [255:0] value;
      for (int k = 0; k < 8; k++)
        value[32*k +: 32] = next();
      return value;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Tile builder
  // ----------------------------------------------------------------------

  class psd_stimulus;
    psd_random    random;
    pillar_beat_t beats [$];
    int           gap_percent;
    int           gap_max;
    int           tag;

    function new(psd_random source);
      random      = source;
      gap_percent = 0;
      gap_max     = 0;
      tag         = 0;
    endfunction

    function int gap();
      if (gap_percent > 0 && random.chance(gap_percent))
        return random.range(1, gap_max);
      return 0;
    endfunction

    function void add_pillar(logic [7:0] cell_address, bit last);
      pillar_beat_t beat;
      beat.data = random.features();
      beat.user = {1'b0, 16'(random.next()), cell_address};
      beat.last = last;
      beat.gap  = gap();
      beat.tag  = tag;
      beats.push_back(beat);
    endfunction

    // Data, ID and cell of a void beat are random because they must be ignored
    function void add_void(bit last);
      pillar_beat_t beat;
      beat.data = random.features();
      beat.user = {1'b1, 16'(random.next()), 8'(random.next())};
      beat.last = last;
      beat.gap  = gap();
      beat.tag  = tag;
      beats.push_back(beat);
    endfunction

    function void shuffle(ref logic [7:0] cells [$]);
      int         other;
      logic [7:0] swap;
      for (int n = cells.size() - 1; n > 0; n--) begin
        other        = random.below(n + 1);
        swap         = cells[n];
        cells[n]     = cells[other];
        cells[other] = swap;
      end
    endfunction

    function logic [7:0] any_cell();
      return 8'(random.below(CELLS));
    endfunction

    function logic [7:0] bank_cell(int bank);
      return word_cell(random.below(WORDS), bank);
    endfunction

    // Distinct cells in random order, every cell for a full tile
    function void tile_distinct(int count);
      logic [7:0] order [CELLS];
      logic [7:0] swap;
      int         other;
      for (int c = 0; c < CELLS; c++)
        order[c] = 8'(c);
      for (int c = CELLS - 1; c > 0; c--) begin
        other        = random.below(c + 1);
        swap         = order[c];
        order[c]     = order[other];
        order[other] = swap;
      end
      for (int c = 0; c < count; c++)
        add_pillar(order[c], c == count - 1);
    endfunction

    function void tile_permutation();
      tile_distinct(CELLS);
    endfunction

    // Random cells with collisions; no pillars gives an empty tile
    function void tile_random(int count);
      if (count == 0)
        add_void(1);
      for (int n = 0; n < count; n++)
        add_pillar(any_cell(), n == count - 1);
    endfunction

    // Random cells with void beats between them and a void TLAST beat
    function void tile_void_end(int count, int void_percent);
      for (int n = 0; n < count; n++) begin
        if (random.chance(void_percent))
          add_void(0);
        add_pillar(any_cell(), 0);
      end
      add_void(1);
    endfunction

    // Pillars drawn from a few cells, so most of them collide
    function void tile_dense(int count, int cell_count, int bank_mask);
      logic [7:0] pool [$];
      int         bank;
      while (pool.size() < cell_count) begin
        bank = random.below(BANKS);
        if (bank_mask[bank])
          pool.push_back(bank_cell(bank));
      end
      for (int n = 0; n < count; n++)
        add_pillar(pool[random.below(pool.size())], n == count - 1);
    endfunction

    // 256 listed pillars on 64 cells, the last 32 of them first hits; the
    // other 192 cells are returned in random order for the pillars past them
    function void listed_on_few_cells(ref logic [7:0] spare [$]);
      logic [7:0] cells [$];
      for (int c = 0; c < CELLS; c++)
        cells.push_back(8'(c));
      shuffle(cells);
      for (int n = 0; n < 32; n++)
        add_pillar(cells[n], 0);
      repeat (LIST_LIMIT - 64)
        add_pillar(cells[random.below(32)], 0);
      for (int n = 32; n < 64; n++)
        add_pillar(cells[n], 0);
      spare = cells[64:CELLS-1];
    endfunction

    // One cell in each bank, visited in a fixed bank order, so every pillar
    // after the first four collides and a bank sees a pillar every fourth
    // cycle, after its last merge write
    function void tile_rotating(int count);
      logic [7:0] cells [$];
      for (int bank = 0; bank < BANKS; bank++)
        cells.push_back(bank_cell(bank));
      shuffle(cells);
      for (int n = 0; n < count; n++)
        add_pillar(cells[n % BANKS], n == count - 1);
    endfunction

    // A tile of any kind, for background traffic
    function void tile_mixed();
      int kind;
      kind = random.below(100);
      if (kind < 8)
        tile_random(0);
      else if (kind < 20)
        tile_permutation();
      else if (kind < 45)
        tile_random(random.range(1, 256));
      else if (kind < 55)
        tile_random(random.range(257, 400));
      else if (kind < 70)
        tile_void_end(random.range(1, 120), 20);
      else if (kind < 82)
        tile_dense(random.range(8, 96), random.range(1, 6), random.range(1, 15));
      else
        tile_random(random.range(1, 16));
    endfunction

    function void clear();
      beats.delete();
    endfunction
  endclass

endpackage
