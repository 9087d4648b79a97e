// Pipelined 4-ary min-heap of up to 1,024 entries, in which every op replaces the root and sifts down.
module heap_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic        op_pop,
  input  logic [63:0] op_key,
  input  logic [47:0] op_locator,
  input  logic        clear_start,
  input  logic [10:0] clear_limit,
  output logic        slot,
  output logic        busy,
  output logic        clear_busy,
  output logic [1:0]  root_class,
  output logic [63:0] root_key,
  output logic [47:0] root_locator
);

  // An entry is {class, key, locator}. Levels 0 to 2 are flip-flops, levels 3 to 5 are SRAM.
  // An op issued in cycle t runs stage l in cycle t+l and decides the node of level l there.
  // The root takes its new value at the end of that cycle. Levels 1 to 5 take theirs one
  // cycle later from the registered decision, in the cycle in which the SRAM levels write,
  // and a reader of the level in that cycle sees the new value through a bypass.

  localparam logic [1:0] ROW     = 2'd1;
  localparam logic [1:0] DRAINED = 2'd3;

  // ISSUE SLOTS
  always_ff @(posedge clk)
    if (!rst_n)
      slot <= 1'b0;
    else
      slot <= ~slot;

  // CLEAR SEQUENCER
  logic [7:0] clear_count;
  logic       clearing;

  always_ff @(posedge clk)
    if (!rst_n)
      clear_busy <= 1'b0;
    else if (clear_start)
      clear_busy <= 1'b1;
    else if (clear_count == 8'd255)
      clear_busy <= 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      clear_count <= '0;
    else if (clear_start)
      clear_count <= '0;
    else if (clear_busy)
      clear_count <= clear_count + 8'd1;

  // Ops still in the pipeline at a clear stop where they are.
  assign clearing = clear_start | clear_busy;

  // PIPELINE STATE
  logic         valid1;   // an op is in stage l
  logic         valid2;
  logic         valid3;
  logic         valid4;
  logic         valid5;
  logic         write1;   // level l takes a new node value
  logic         write2;
  logic         write3;
  logic         write4;
  logic         write5;
  logic [1:0]   node1;    // node within level l of the op in stage l
  logic [3:0]   node2;
  logic [5:0]   node3;
  logic [7:0]   node4;
  logic [3:0]   node5;    // positions within levels 4 and 5
  logic [1:0]   node6;    // position within level 5 in the cycle after stage 5
  logic [113:0] entry1;   // entry of the op in stage 1 and of its level 1 write
  logic [113:0] entry23;  // stages 2 and 3, and the level 2 write
  logic [113:0] entry45;  // stages 4 and 5, and the level 3 and 4 writes

  logic [113:0] root;
  logic [113:0] level1_entry [4];
  logic [5:0]   level1_order;
  logic [113:0] level2_entry [16];
  logic [5:0]   level2_order [4];
  logic [461:0] level1_word;
  logic [113:0] level1_view [4];
  logic [3:0]   pick1;    // one-hot node1 and node2[3:2]
  logic [3:0]   pick2;
  logic [3:0]   level3_first;
  logic [113:0] level3_smallest;
  logic [461:0] level3_held;
  logic [3:0]   level4_first;
  logic [113:0] level4_smallest;
  logic [461:0] level4_held;
  logic [3:0]   level5_first;
  logic [113:0] level5_smallest;
  logic [461:0] level5_held;
  logic         level3_pending;
  logic         level4_pending;
  logic         level5_pending;

  assign level1_word = {level1_order, level1_entry[3], level1_entry[2], level1_entry[1], level1_entry[0]};

  // STAGE UNITS
  // Ops start only in every second cycle, so stages l and l+1 never hold ops together, and
  // stages 2 and 3 share one unit, as do stages 4 and 5. Each level finds the smallest child
  // of the word it gives out, and an SRAM level gives out nothing except in the cycle after a
  // read, so the outputs of two levels are ORed.
  logic [3:0]   first0;
  logic [3:0]   first1;
  logic [3:0]   first23;
  logic [3:0]   first45;
  logic [1:0]   child0;
  logic [1:0]   child1;
  logic [1:0]   child23;
  logic [1:0]   child45;
  logic [113:0] smallest0;
  logic [113:0] smallest1;
  logic [113:0] smallest23;
  logic [113:0] smallest45;
  logic         descend0;
  logic         descend1;
  logic         descend23;
  logic         descend45;
  logic [5:0]   entry_order1;
  logic [5:0]   entry_order23;
  logic [5:0]   entry_order45;
  logic [5:0]   child_order1;
  logic [5:0]   child_order23;
  logic [5:0]   child_order45;
  logic [461:0] level2_word;
  logic [113:0] op_entry;

  assign op_entry = op_pop ? {DRAINED, 112'd0} : {ROW, op_key, op_locator};

  assign first23 = level3_first | level4_first;
  assign first45 = level5_first;
  assign smallest23 = level3_smallest | level4_smallest;
  assign smallest45 = level5_smallest;

  assign child0 = {first0[3] | first0[2], first0[3] | first0[1]};
  assign child1 = {first1[3] | first1[2], first1[3] | first1[1]};
  assign child23 = {first23[3] | first23[2], first23[3] | first23[1]};
  assign child45 = {first45[3] | first45[2], first45[3] | first45[1]};

  heap_stage u_stage0 (
    .entry       (op_entry),
    .smallest    (smallest0),
    .position    (2'd0),
    .node_word   ('0),
    .descend     (descend0),
    .entry_order (),
    .child_order ()
  );

  heap_stage u_stage1 (
    .entry       (entry1),
    .smallest    (smallest1),
    .position    (node1),
    .node_word   (level1_word),
    .descend     (descend1),
    .entry_order (entry_order1),
    .child_order (child_order1)
  );

  heap_stage u_stage23 (
    .entry       (entry23),
    .smallest    (smallest23),
    .position    (valid2 ? node2[1:0] : node3[1:0]),
    .node_word   (({462{valid2}} & level2_word) | ({462{valid3}} & level3_held)),
    .descend     (descend23),
    .entry_order (entry_order23),
    .child_order (child_order23)
  );

  heap_stage u_stage45 (
    .entry       (entry45),
    .smallest    (smallest45),
    .position    (valid4 ? node4[1:0] : node5[1:0]),
    .node_word   (({462{valid4}} & level4_held) | ({462{valid5}} & level5_held)),
    .descend     (descend45),
    .entry_order (entry_order45),
    .child_order (child_order45)
  );

  // PIPELINE REGISTERS
  logic root_below;
  logic accept;

  heap_compare u_accept (
    .a    (root),
    .b    (op_entry),
    .less (root_below)
  );

  assign accept = op_valid & (op_pop | root_below);

  always_ff @(posedge clk)
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      write1 <= 1'b0;
      write2 <= 1'b0;
      write3 <= 1'b0;
      write4 <= 1'b0;
      write5 <= 1'b0;
    end else begin
      valid1 <= accept & descend0 & ~clearing;
      valid2 <= valid1 & descend1 & ~clearing;
      valid3 <= valid2 & descend23 & ~clearing;
      valid4 <= valid3 & descend23 & ~clearing;
      valid5 <= valid4 & descend45 & ~clearing;
      write1 <= valid1;
      write2 <= valid2;
      write3 <= valid3;
      write4 <= valid4;
      write5 <= valid5;
    end

  always_ff @(posedge clk) begin
    pick1 <= first0;
    pick2 <= pick1;
    node1 <= child0;
    node2 <= {node1, child1};
    node3 <= {node2, child23};
    node4 <= {node3, child23};
    node5 <= {node4[1:0], child45};
    node6 <= node5[1:0];
  end

  logic entry1_clk;
  logic entry23_clk;
  logic entry45_clk;

  clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  clock_gate u_entry23_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (entry23_clk)
  );

  clock_gate u_entry45_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (entry45_clk)
  );

  always_ff @(posedge entry1_clk)
    entry1 <= op_entry;

  always_ff @(posedge entry23_clk)
    entry23 <= entry1;

  always_ff @(posedge entry45_clk)
    entry45 <= entry23;

  // DECISION REGISTERS
  // One set for each unit, holding the smallest child, whether it moves up, and the order
  // bits for either outcome. Stage 5 has no children, so its unit keeps the entry itself,
  // whose register is reloaded before the level 5 write, and its decision is not used.
  logic [113:0] decided1_child;
  logic [113:0] decided23_child;
  logic [113:0] decided45_child;
  logic         decided1_descend;
  logic         decided23_descend;
  logic         decided45_descend;
  logic [5:0]   decided1_entry_order;
  logic [5:0]   decided23_entry_order;
  logic [5:0]   decided45_entry_order;
  logic [5:0]   decided1_child_order;
  logic [5:0]   decided23_child_order;
  logic [5:0]   decided45_child_order;
  logic         decided1_clk;
  logic         decided23_clk;
  logic         decided45_clk;

  clock_gate u_decided1_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (decided1_clk)
  );

  clock_gate u_decided23_gate (
    .clk         (clk),
    .enable      (valid2 | valid3),
    .test_enable (scan_en),
    .gated_clk   (decided23_clk)
  );

  clock_gate u_decided45_gate (
    .clk         (clk),
    .enable      (valid4 | valid5),
    .test_enable (scan_en),
    .gated_clk   (decided45_clk)
  );

  always_ff @(posedge decided1_clk) begin
    decided1_child <= smallest1;
    decided1_descend <= descend1;
    decided1_entry_order <= entry_order1;
    decided1_child_order <= child_order1;
  end

  always_ff @(posedge decided23_clk) begin
    decided23_child <= smallest23;
    decided23_descend <= descend23;
    decided23_entry_order <= entry_order23;
    decided23_child_order <= child_order23;
  end

  always_ff @(posedge decided45_clk) begin
    decided45_child <= valid5 ? entry45 : smallest45;
    decided45_descend <= descend45;
    decided45_entry_order <= entry_order45;
    decided45_child_order <= child_order45;
  end

  // NEW NODE VALUES
  // Each is zero outside its write cycle, which the clear sequencer relies on.
  logic [113:0] level1_value;
  logic [113:0] level2_value;
  logic [113:0] level3_value;
  logic [113:0] level4_value;
  logic [5:0]   decided1_order;
  logic [5:0]   decided23_order;
  logic [5:0]   decided45_order;

  assign level1_value = ({114{write1 & decided1_descend}} & decided1_child)
                      | ({114{write1 & ~decided1_descend}} & entry1);
  assign level2_value = ({114{write2 & decided23_descend}} & decided23_child)
                      | ({114{write2 & ~decided23_descend}} & entry23);
  assign level3_value = ({114{write3 & decided23_descend}} & decided23_child)
                      | ({114{write3 & ~decided23_descend}} & entry45);
  assign level4_value = ({114{write4 & decided45_descend}} & decided45_child)
                      | ({114{write4 & ~decided45_descend}} & entry45);

  assign decided1_order = decided1_descend ? decided1_child_order : decided1_entry_order;
  assign decided23_order = decided23_descend ? decided23_child_order : decided23_entry_order;
  assign decided45_order = decided45_descend ? decided45_child_order : decided45_entry_order;

  // ROOT
  logic         root_clk;
  logic [113:0] root_value;

  assign root_value = ({114{op_valid & descend0}} & smallest0)
                    | ({114{op_valid & ~descend0}} & op_entry);

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (accept | clear_busy),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk)
    root <= root_value;

  assign root_class = root[113:112];
  assign root_key = root[111:48];
  assign root_locator = root[47:0];

  // LEVEL 1
  // While clearing, the node values are zero and every flip-flop node takes its class.
  logic [1:0] level1_target;

  assign level1_target = node2[3:2];

  for (genvar j = 0; j < 4; j++) begin : level1_node
    logic [113:0] stored;
    logic         update;
    logic         drained;
    logic         entry_clk;

    assign update = write1 & level1_target == 2'(j);
    assign drained = clear_busy & (clear_limit <= 11'(1 + j));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (update | clear_busy),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= level1_value | {{2{drained}}, 112'd0};

    assign level1_entry[j] = stored;
    assign level1_view[j] = update ? level1_value : stored;
  end

  // Stage 0 reads level 1 in the cycle in which the op ahead writes it.
  heap_smallest u_level1_smallest (
    .enable (1'b1),
    .order  (write1 ? decided1_order : level1_order),
    .first  (first0)
  );

  always_comb begin
    smallest0 = '0;
    for (int j = 0; j < 4; j++)
      smallest0 = smallest0 | ({114{first0[j]}} & level1_view[j]);
  end

  logic level1_order_clk;

  clock_gate u_level1_order_gate (
    .clk         (clk),
    .enable      (write1 | clear_busy),
    .test_enable (scan_en),
    .gated_clk   (level1_order_clk)
  );

  always_ff @(posedge level1_order_clk)
    level1_order <= decided1_order | {6{clear_busy}};

  // LEVEL 2
  logic [3:0] level2_target;
  logic       level2_hit;

  assign level2_target = node3[5:2];
  assign level2_hit = write2 & level2_target[3:2] == node1;

  for (genvar j = 0; j < 16; j++) begin : level2_node
    logic [113:0] stored;
    logic         drained;
    logic         entry_clk;

    assign drained = clear_busy & (clear_limit <= 11'(5 + j));

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write2 & level2_target == 4'(j)) | clear_busy),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= level2_value | {{2{drained}}, 112'd0};

    assign level2_entry[j] = stored;
  end

  for (genvar w = 0; w < 4; w++) begin : level2_group
    logic [5:0] stored;
    logic       order_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write2 & level2_target[3:2] == 2'(w)) | clear_busy),
      .test_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk)
      stored <= decided23_order | {6{clear_busy}};

    assign level2_order[w] = stored;
  end

  // Stage 1 reads the children of its node in the cycle in which the op ahead writes level 2.
  logic [5:0]   level2_pick_order;
  logic [113:0] level2_view [4];

  always_comb begin
    level2_pick_order = '0;
    for (int w = 0; w < 4; w++)
      level2_pick_order = level2_pick_order | ({6{pick1[w]}} & level2_order[w]);
  end

  heap_smallest u_level2_smallest (
    .enable (1'b1),
    .order  (level2_hit ? decided23_order : level2_pick_order),
    .first  (first1)
  );

  always_comb begin
    smallest1 = '0;
    for (int j = 0; j < 4; j++) begin
      level2_view[j] = '0;
      for (int w = 0; w < 4; w++)
        level2_view[j] = level2_view[j] | ({114{pick1[w]}} & level2_entry[4*w + j]);
      if (level2_hit && level2_target[1:0] == 2'(j))
        level2_view[j] = level2_value;
      smallest1 = smallest1 | ({114{first1[j]}} & level2_view[j]);
    end
  end

  // Stage 2 reads the word of its node.
  always_comb begin
    level2_word = '0;
    for (int w = 0; w < 4; w++)
      level2_word = level2_word | ({462{pick2[w]}} & {level2_order[w], level2_entry[4*w + 3],
                                                      level2_entry[4*w + 2], level2_entry[4*w + 1],
                                                      level2_entry[4*w]});
  end

  // LEVEL 3
  // Levels 3 and 4 clear all 64 words in the first 64 cycles of the clear.
  heap_sram_level #(
    .ADDRESS_BITS (6),
    .FIRST_INDEX  (21)
  ) u_level3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read            (valid1),
    .read_address    ({2'd0, node1, child1}),
    .capture         (valid2),
    .capture_address ({2'd0, node2}),
    .update          (write3),
    .position        (node4[3:2]),
    .value           (level3_value),
    .order           (decided23_order),
    .clear_load      (clear_busy & clear_count[7:6] == 2'd0),
    .clear_address   (clear_count[5:0]),
    .clear_limit     (clear_limit),
    .read_first      (level3_first),
    .read_smallest   (level3_smallest),
    .held_word       (level3_held),
    .write_pending   (level3_pending)
  );

  // LEVEL 4
  heap_sram_level #(
    .ADDRESS_BITS (6),
    .FIRST_INDEX  (85)
  ) u_level4 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read            (valid2),
    .read_address    ({node2, child23}),
    .capture         (valid3),
    .capture_address (node3),
    .update          (write4),
    .position        (node5[3:2]),
    .value           (level4_value),
    .order           (decided45_order),
    .clear_load      (clear_busy & clear_count[7:6] == 2'd0),
    .clear_address   (clear_count[5:0]),
    .clear_limit     (clear_limit),
    .read_first      (level4_first),
    .read_smallest   (level4_smallest),
    .held_word       (level4_held),
    .write_pending   (level4_pending)
  );

  // LEVEL 5
  heap_sram_level #(
    .ADDRESS_BITS (8),
    .FIRST_INDEX  (341)
  ) u_level5 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read            (valid3),
    .read_address    ({node3, child23}),
    .capture         (valid4),
    .capture_address (node4),
    .update          (write5),
    .position        (node6),
    .value           (decided45_child),
    .order           (decided45_entry_order),
    .clear_load      (clear_busy),
    .clear_address   (clear_count),
    .clear_limit     (clear_limit),
    .read_first      (level5_first),
    .read_smallest   (level5_smallest),
    .held_word       (level5_held),
    .write_pending   (level5_pending)
  );

  // STATUS
  assign busy = op_valid | valid1 | valid2 | valid3 | valid4 | valid5
              | write1 | write2 | level3_pending | level4_pending | level5_pending;

endmodule
