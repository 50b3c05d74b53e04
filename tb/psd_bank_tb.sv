// ----------------------------------------------------------------------
// psd_bank_tb.sv    Unit testbench of psd_bank at 16 lanes
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module psd_bank_tb #(
  parameter int LANES = 16
);

  import psd_model_pkg::*;
  import psd_stimulus_pkg::*;

  localparam real PERIOD = 2.0;

  // ----------------------------------------------------------------------
  // Bank under test
  // ----------------------------------------------------------------------

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         scan_en      = 1'b0;

  logic         issue_valid  = 1'b0;
  logic         issue_hit    = 1'b0;
  logic         issue_buffer = 1'b0;
  logic [5:0]   issue_word   = '0;
  logic [255:0] issue_data   = '0;
  wire          issue_ready;

  logic         pool_active  = 1'b0;
  logic         pool_buffer  = 1'b0;
  logic         pool_move    = 1'b0;
  logic         pool_read    = 1'b0;
  logic [5:0]   pool_word    = '0;
  logic         pool_capture = 1'b0;
  wire  [255:0] pool_data;

  psd_bank #(
    .MERGE_LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_hit    (issue_hit),
    .issue_buffer (issue_buffer),
    .issue_word   (issue_word),
    .issue_data   (issue_data),
    .issue_ready  (issue_ready),
    .pool_active  (pool_active),
    .pool_buffer  (pool_buffer),
    .pool_move    (pool_move),
    .pool_read    (pool_read),
    .pool_word    (pool_word),
    .pool_capture (pool_capture),
    .pool_data    (pool_data)
  );

  initial begin : clock
    #(PERIOD / 2);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // ----------------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------------

  typedef struct {
    logic [5:0]   word;
    logic [255:0] data;
  } pillar_t;

  psd_random    random;
  pillar_t      pillars [$];
  logic [255:0] expected [2][WORDS];
  bit           written  [2][WORDS];
  int           errors     = 0;
  int           words_read = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void clear_buffer(bit buffer);
    for (int word = 0; word < WORDS; word++)
      written[buffer][word] = 0;
  endfunction

  function automatic void add(int word);
    pillar_t pillar;
    pillar.word = 6'(word);
    pillar.data = random.features();
    pillars.push_back(pillar);
  endfunction

  // ----------------------------------------------------------------------
  // Issue and read-back
  // ----------------------------------------------------------------------

  // The issue stage takes a pillar whenever issue_valid is high, so valid
  // is raised only after issue_ready has settled for this pillar's hit.
  task automatic issue_all(input bit buffer);
    int cycles;
    int count;
    int collisions;
    cycles     = 0;
    count      = pillars.size();
    collisions = 0;
    while (pillars.size() > 0) begin
      @(negedge clk);
      issue_buffer = buffer;
      issue_word   = pillars[0].word;
      issue_data   = pillars[0].data;
      issue_hit    = written[buffer][pillars[0].word];
      #(PERIOD / 8);
      if (issue_ready !== 1'b0 && issue_ready !== 1'b1)
        fail("issue_ready unknown");
      issue_valid = (issue_ready === 1'b1);
      cycles++;
      if (issue_valid) begin
        if (issue_hit) begin
          expected[buffer][issue_word] = feature_max(expected[buffer][issue_word], issue_data);
          collisions++;
        end else
          expected[buffer][issue_word] = issue_data;
        written[buffer][issue_word] = 1;
        void'(pillars.pop_front());
      end
      if (cycles > 4 * count + 8) begin
        fail($sformatf("%0d pillars still waiting after %0d cycles", pillars.size(), cycles));
        pillars.delete();
      end
    end
    @(negedge clk);
    issue_valid = 1'b0;

    // A collision costs its bank at most two cycles at 16 lanes
    if (cycles > count + 2 * collisions)
      fail($sformatf("%0d pillars with %0d collisions took %0d cycles", count, collisions, cycles));
  endtask

  // Words go out one a cycle; each is in the read register three edges
  // after its address is presented
  task automatic read_back(input bit buffer);
    @(negedge clk);
    pool_active  = 1'b1;
    pool_buffer  = buffer;
    pool_move    = 1'b1;
    pool_capture = 1'b1;
    for (int step = 0; step < WORDS + 3; step++) begin
      pool_read = (step < WORDS);
      pool_word = 6'(step % WORDS);
      @(posedge clk);
      if (step >= 3 && written[buffer][step - 3]) begin
        words_read++;
        if (pool_data !== expected[buffer][step - 3])
          fail($sformatf("buffer %0d word %0d holds %h, expected %h", buffer, step - 3,
                         pool_data, expected[buffer][step - 3]));
      end
      @(negedge clk);
    end
    pool_active  = 1'b0;
    pool_move    = 1'b0;
    pool_read    = 1'b0;
    pool_capture = 1'b0;
  endtask

  task automatic tile(input bit buffer);
    issue_all(buffer);
    repeat (4) @(posedge clk);
    read_back(buffer);
    clear_buffer(buffer);
  endtask

  // ----------------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------------

  initial begin : main
    int seed;
    int base;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    clear_buffer(0);
    clear_buffer(1);

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Back-to-back collisions on one word
    repeat (8) add(5);
    tile(0);

    // Collisions at distances 1 to 3, after a free write
    for (int distance = 1; distance <= 4; distance++) begin
      base = random.below(WORDS);
      for (int round = 0; round < 6; round++)
        for (int n = 0; n < distance; n++)
          add((base + 9 * n) % WORDS);
      tile(distance % 2);
    end

    // A free word between collisions
    for (int gap = 1; gap <= 3; gap++) begin
      for (int round = 0; round < 5; round++) begin
        add(10);
        for (int n = 0; n < gap; n++)
          add(20 + 8 * round + n);
        add(10);
      end
      tile(gap % 2);
    end

    // Dense random words
    for (int round = 0; round < 12; round++) begin
      repeat (random.range(20, 120))
        add(random.below(random.range(1, 8)));
      tile(round % 2);
    end

    // Merging into one buffer while the other is read out
    repeat (40)
      add(random.below(WORDS));
    issue_all(1);
    repeat (4) @(posedge clk);
    repeat (60)
      add(random.below(4));
    fork
      issue_all(0);
      read_back(1);
    join
    clear_buffer(1);
    repeat (4) @(posedge clk);
    read_back(0);
    clear_buffer(0);

    if (words_read < 100)
      fail($sformatf("only %0d words read back", words_read));
    $display("psd_bank_tb: %0d words checked at %0d lanes, %0d errors", words_read, LANES, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

  initial begin : watchdog
    #200000.0;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
