// ----------------------------------------------------------------------
// psd_model_pkg.sv    Reference model of tiles and index lists
// ----------------------------------------------------------------------

package psd_model_pkg;

  localparam int CELLS      = 256;
  localparam int WORDS      = 64;
  localparam int BANKS      = 4;
  localparam int FEATURES   = 32;
  localparam int LIST_LIMIT = 256;

  // ----------------------------------------------------------------------
  // Beat formats
  // ----------------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    logic [24:0]  user;
    logic         last;
    int           gap;
    int           tag;
  } pillar_beat_t;

  typedef struct {
    logic [255:0] data;
    logic         user;
    logic         last;
  } bev_beat_t;

  typedef struct {
    logic [31:0] data;
    logic        user;
    logic        last;
  } idx_beat_t;

  // ----------------------------------------------------------------------
  // Cell mapping and merge
  // ----------------------------------------------------------------------

  function automatic int cell_bank(logic [7:0] cell_address);
    return {cell_address[4], cell_address[0]};
  endfunction

  function automatic int cell_word(logic [7:0] cell_address);
    return {cell_address[7:5], cell_address[3:1]};
  endfunction

  function automatic logic [7:0] word_cell(int word, int bank);
    logic [5:0] w;
    logic [1:0] b;
    w = word[5:0];
    b = bank[1:0];
    return {w[5:3], b[1], w[2:0], b[0]};
  endfunction

  function automatic logic [255:0] feature_max(logic [255:0] a, logic [255:0] b);
    logic [255:0] result;
    for (int k = 0; k < FEATURES; k++) begin
      if ($signed(a[8*k +: 8]) > $signed(b[8*k +: 8]))
        result[8*k +: 8] = a[8*k +: 8];
      else
        result[8*k +: 8] = b[8*k +: 8];
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Tile model
  // ----------------------------------------------------------------------

  class psd_model;
    bit           occupied [CELLS];
    logic [255:0] merged   [CELLS];
    int           tile_pillars;
    bev_beat_t    bev_expected [$];
    idx_beat_t    idx_expected [$];

    // Register view
    int unsigned  pillar_count;
    int unsigned  collision_count;
    int unsigned  tile_count;
    bit           list_overflow;

    // Outcome of the last accepted beat
    bit           last_collision;
    bit           last_overflow;

    function new();
      reset();
    endfunction

    function void reset();
      clear_tile();
      bev_expected.delete();
      idx_expected.delete();
      pillar_count    = 0;
      collision_count = 0;
      tile_count      = 0;
      list_overflow   = 0;
      last_collision  = 0;
      last_overflow   = 0;
    endfunction

    function void clear_tile();
      for (int c = 0; c < CELLS; c++) begin
        occupied[c] = 0;
        merged[c]   = '0;
      end
      tile_pillars = 0;
    endfunction

    function void accept(logic [255:0] data, logic [24:0] user, logic last);
      logic [7:0] cell_address;
      bit         listed;
      idx_beat_t  entry;

      cell_address   = user[7:0];
      listed         = 0;
      last_collision = 0;
      last_overflow  = 0;

      // Merge
      if (!user[24]) begin
        last_collision         = occupied[cell_address];
        merged[cell_address]   = occupied[cell_address] ? feature_max(merged[cell_address], data) : data;
        occupied[cell_address] = 1;
        tile_pillars++;
        pillar_count++;
        if (last_collision)
          collision_count++;
        listed = (tile_pillars <= LIST_LIMIT);
        if (!listed) begin
          last_overflow = 1;
          list_overflow = 1;
        end
      end

      // Index entry
      if (listed) begin
        entry.data = {8'b0, cell_address, user[23:8]};
        entry.user = 1'b0;
        entry.last = last;
        idx_expected.push_back(entry);
      end else if (last) begin
        entry.data = '0;
        entry.user = 1'b1;
        entry.last = 1'b1;
        idx_expected.push_back(entry);
      end

      if (last)
        close_tile();
    endfunction

    function void close_tile();
      for (int word = 0; word < WORDS; word++)
        bev_expected.push_back(pool_word(word));
      clear_tile();
    endfunction

    function bev_beat_t pool_word(int word);
      bev_beat_t  beat;
      logic [7:0] cell_address;
      beat.data = '0;
      beat.user = 1'b0;
      beat.last = (word == WORDS - 1);
      for (int bank = 0; bank < BANKS; bank++) begin
        cell_address = word_cell(word, bank);
        if (occupied[cell_address]) begin
          beat.data = beat.user ? feature_max(beat.data, merged[cell_address]) : merged[cell_address];
          beat.user = 1'b1;
        end
      end
      return beat;
    endfunction

    function bit idle();
      return bev_expected.size() == 0 && idx_expected.size() == 0;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Throughput bound
  // ----------------------------------------------------------------------

  class psd_throughput;
    longint first_cycle;
    longint last_cycle;
    real    first_ns;
    real    last_ns;
    int     beats;
    int     pillars;
    int     collisions;

    function new();
      clear();
    endfunction

    function void clear();
      first_cycle = 0;
      last_cycle  = 0;
      first_ns    = 0.0;
      last_ns     = 0.0;
      beats       = 0;
      pillars     = 0;
      collisions  = 0;
    endfunction

    function void record(longint cycle, real time_ns, bit is_pillar, bit collision);
      if (beats == 0) begin
        first_cycle = cycle;
        first_ns    = time_ns;
      end
      last_cycle = cycle;
      last_ns    = time_ns;
      beats++;
      if (is_pillar)
        pillars++;
      if (collision)
        collisions++;
    endfunction

    function int span();
      return int'(last_cycle - first_cycle + 1);
    endfunction

    // A collision costs 32 / MERGE_LANES bank cycles
    function int excess(int merge_lanes);
      return span() - (pillars + collisions * 32 / merge_lanes);
    endfunction
  endclass

endpackage
