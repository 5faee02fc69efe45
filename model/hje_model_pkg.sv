// Reference model of the hash join engine
package hje_model_pkg;

  localparam int CHAINS = 256;
  // The lanes are built with 32 partitions, so a radix field is 5 bits; chains stay {lane, partition[5:0]}
  localparam int PARTS = 32;
  localparam int RADIX_BITS = 5;
  localparam int LANE_CHAINS = 64;
  localparam int LANES = 4;
  localparam int BUCKETS = 2048;
  localparam int PAGE_BEATS = 63;

  // Hash

  function automatic logic [31:0] crc32c(input logic [31:0] key);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFFFFFF;
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      feedback = crc[0] ^ key[i];
      crc = crc >> 1;
      if (feedback)
        crc = crc ^ 32'h82F63B78;
    end
    return ~crc;
  endfunction

  function automatic logic [5:0] radix(input logic [31:0] key, input int pass);
    logic [31:0] hash;
    hash = crc32c(key);
    return 6'(hash[RADIX_BITS * pass +: RADIX_BITS]);
  endfunction

  function automatic logic [10:0] bucket(input logic [31:0] key);
    logic [31:0] hash;
    hash = crc32c(key);
    return hash[31:21];
  endfunction

  // Inverse hash

  // The hash of a 32-bit key is an affine bijection over GF(2), so we invert it once by elimination
  // and can then pick keys for any wanted hash (partition, bank, bucket).
  logic [31:0] inverse_columns [32];
  bit inverse_ready = 0;

  function automatic void build_inverse();
    logic [31:0] rows [32];
    logic [31:0] identity [32];
    logic [31:0] swap;
    logic [31:0] base;
    int pivot;
    base = crc32c(32'h0);

    // Row r of the forward matrix holds hash bit r as a function of key bits
    /*verilator unroll_disable*/
    for (int r = 0; r < 32; r++) begin
      rows[r] = '0;
      identity[r] = 32'h1 << r;
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      logic [31:0] column;
      column = crc32c(32'h1 << c) ^ base;
      /*verilator unroll_disable*/
      for (int r = 0; r < 32; r++)
        rows[r][c] = column[r];
    end

    // Gauss-Jordan elimination
    /*verilator unroll_disable*/
    for (int c = 0; c < 32; c++) begin
      pivot = -1;
      /*verilator unroll_disable*/
      for (int r = c; r < 32; r++)
        if (pivot < 0 && rows[r][c])
          pivot = r;
      if (pivot < 0)
        $fatal(1, "hash matrix is singular");
      swap = rows[c];
      rows[c] = rows[pivot];
      rows[pivot] = swap;
      swap = identity[c];
      identity[c] = identity[pivot];
      identity[pivot] = swap;
      /*verilator unroll_disable*/
      for (int r = 0; r < 32; r++)
        if (r != c && rows[r][c]) begin
          rows[r] = rows[r] ^ rows[c];
          identity[r] = identity[r] ^ identity[c];
        end
    end

    // identity now holds the inverse, row r = key bit r
    /*verilator unroll_disable*/
    for (int r = 0; r < 32; r++)
      inverse_columns[r] = identity[r];
    inverse_ready = 1;
  endfunction

  function automatic logic [31:0] key_for_hash(input logic [31:0] hash);
    logic [31:0] target;
    logic [31:0] key;
    if (!inverse_ready)
      build_inverse();
    target = hash ^ crc32c(32'h0);
    /*verilator unroll_disable*/
    for (int r = 0; r < 32; r++)
      key[r] = ^(inverse_columns[r] & target);
    return key;
  endfunction

  // Partition pass

  logic [63:0] chain_rows [CHAINS][$];
  int unsigned histogram [CHAINS];

  function automatic void partition_reset();
    /*verilator unroll_disable*/
    for (int c = 0; c < CHAINS; c++) begin
      chain_rows[c].delete();
      histogram[c] = 0;
    end
  endfunction

  function automatic void partition_beat(input logic [511:0] rows, input logic [63:0] keep, input int pass);
    logic [63:0] row;
    int lane;
    int chain;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      if (keep[8 * i]) begin
        row = rows[64 * i +: 64];
        lane = i / 2;
        chain = lane * LANE_CHAINS + radix(row[31:0], pass);
        chain_rows[chain].push_back(row);
        histogram[chain]++;
      end
    end
  endfunction

  function automatic int chain_row_count(input int chain);
    return chain_rows[chain].size();
  endfunction

  // Beats that carry rows, pages and tail of a chain of n rows
  function automatic int row_beats(input int rows);
    return (rows + 7) / 8;
  endfunction

  function automatic int chain_pages(input int rows);
    return (row_beats(rows) + PAGE_BEATS - 1) / PAGE_BEATS;
  endfunction

  function automatic int tail_slot(input int rows);
    return row_beats(rows) - PAGE_BEATS * (chain_pages(rows) - 1);
  endfunction

  function automatic logic [7:0] beat_mask(input int rows, input int beat);
    int left;
    left = rows - 8 * beat;
    if (left >= 8)
      return 8'hFF;
    return 8'((1 << left) - 1);
  endfunction

  function automatic logic [63:0] mask_strobe(input logic [7:0] mask);
    logic [63:0] strobe;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      strobe[8 * k +: 8] = {8{mask[k]}};
    return strobe;
  endfunction

  // Heads and the tag record
  // A pass or build needs a tag other than 0, and a probe may carry any tag and writes no head.
  // The engine records the tags of passes and builds since the heads were last cleared; a pass or
  // build whose tag is in the record clears every head first and starts the record again. Every
  // clk reset clears the heads and the record.

  logic [31:0] chain_head [CHAINS];
  bit tag_recorded [16];

  function automatic void heads_reset();
    /*verilator unroll_disable*/
    for (int c = 0; c < CHAINS; c++)
      chain_head[c] = '0;
    /*verilator unroll_disable*/
    for (int t = 0; t < 16; t++)
      tag_recorded[t] = 0;
  endfunction

  function automatic bit tag_allowed(input int kind, input logic [3:0] tag);
    return kind == 2 || tag != 0;
  endfunction

  // An accepted command; returns 1 when the job clears the heads before it runs
  function automatic bit heads_job_start(input int kind, input logic [3:0] tag);
    bit cleared;
    cleared = 0;
    if (kind == 2)
      return 0;
    if (tag_recorded[tag]) begin
      heads_reset();
      cleared = 1;
    end
    tag_recorded[tag] = 1;
    return cleared;
  endfunction

  // A chain's first beat of a job writes its head with the job's tag and the chain's first page
  function automatic void head_written(input int chain, input logic [3:0] tag, input logic [27:0] page);
    chain_head[chain] = {tag, page};
  endfunction

  // Join table

  logic [3:0] epoch = 0;
  bit epoch_wrapped = 0;
  logic [63:0] table_entry [BUCKETS][2];
  logic [3:0] table_epoch [BUCKETS][2];
  logic [63:0] spill_rows [$];
  logic [63:0] expected_results [$];

  // The table starts scrubbed: every entry carries epoch 0, which is never current
  function automatic void join_reset();
    epoch = 0;
    /*verilator unroll_disable*/
    for (int b = 0; b < BUCKETS; b++)
      for (int e = 0; e < 2; e++) begin
        table_entry[b][e] = '0;
        table_epoch[b][e] = 0;
      end
    spill_rows.delete();
  endfunction

  function automatic void build_start();
    epoch_wrapped = epoch == 15;
    if (epoch == 15) begin
      epoch = 1;
      /*verilator unroll_disable*/
      for (int b = 0; b < BUCKETS; b++)
        for (int e = 0; e < 2; e++)
          table_epoch[b][e] = 0;
    end
    else
      epoch = epoch + 1;
    spill_rows.delete();
  endfunction

  function automatic bit entry_live(input int b, input int e);
    return epoch != 0 && table_epoch[b][e] == epoch;
  endfunction

  function automatic void build_row(input logic [63:0] row);
    int b;
    b = bucket(row[31:0]);
    if (!entry_live(b, 0)) begin
      table_entry[b][0] = {4'h0, row[59:32], row[31:0]};
      table_epoch[b][0] = epoch;
    end
    else if (!entry_live(b, 1)) begin
      table_entry[b][1] = {4'h0, row[59:32], row[31:0]};
      table_epoch[b][1] = epoch;
    end
    else
      spill_rows.push_back(row);
  endfunction

  function automatic void build_beat(input logic [511:0] rows, input logic [63:0] keep);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      if (keep[8 * i])
        build_row(rows[64 * i +: 64]);
  endfunction

  // Results of one probe row, appended in order
  function automatic int probe_row(input logic [63:0] row);
    int b;
    int found;
    b = bucket(row[31:0]);
    found = 0;
    /*verilator unroll_disable*/
    for (int e = 0; e < 2; e++)
      if (entry_live(b, e) && table_entry[b][e][31:0] == row[31:0]) begin
        expected_results.push_back({3'b000, 1'(e), table_entry[b][e][59:32], row[63:32]});
        found++;
      end
    return found;
  endfunction

  function automatic int probe_beat(input logic [511:0] rows, input logic [63:0] keep);
    int found;
    found = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      if (keep[8 * i])
        found += probe_row(rows[64 * i +: 64]);
    return found;
  endfunction

  // Occupancy of a bucket in the current epoch
  function automatic int bucket_live(input int b);
    return int'(entry_live(b, 0)) + int'(entry_live(b, 1));
  endfunction

endpackage
