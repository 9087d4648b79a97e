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
  //
  // The selects of the 114-bit entry muxes come from flip-flops set a cycle early, with a
  // copy for each group of bits. Each decision registers the smallest position of the word
  // for both outcomes, the SRAM words store it beside the entries, and the selects of the
  // flip-flop levels are formed in the cycle before the read, so no stage decodes order
  // bits between a read and its compare.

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
  logic         write1;   // flip-flop level l takes a new node value
  logic         write2;
  logic [1:0]   node1;    // node within level l of the op in stage l
  logic [3:0]   node2;
  logic [5:0]   node3;
  logic [7:0]   node4;
  logic [1:0]   node5;    // position within level 5
  logic [3:0]   pick1;    // one-hot node1
  logic [113:0] entry1;   // entry of the op in stage 1 and of its level 1 write
  logic [113:0] entry23;  // stages 2 and 3, and the level 2 write
  logic [113:0] entry45;  // stages 4 and 5, and the level 3 and 4 writes

  logic [113:0] root;
  logic [113:0] level1_entry [4];
  logic [5:0]   level1_order;
  logic [461:0] level1_word;
  logic [113:0] level2_entry [16];
  logic [5:0]   level2_order [4];
  logic [461:0] level2_word [4];
  logic [3:0]   level3_first;
  logic [113:0] level3_read;
  logic [113:0] level3_forward;
  logic [113:0] level3_smallest;
  logic [461:0] level3_held;
  logic [3:0]   level4_first;
  logic [113:0] level4_read;
  logic [113:0] level4_forward;
  logic [113:0] level4_smallest;
  logic [461:0] level4_held;
  logic [3:0]   level5_first;
  logic [113:0] level5_read;
  logic [113:0] level5_forward;
  logic [113:0] level5_smallest;
  logic [461:0] level5_held;
  logic         level3_pending;
  logic         level4_pending;
  logic         level5_pending;

  assign level1_word = {level1_order, level1_entry[3], level1_entry[2], level1_entry[1], level1_entry[0]};

  assign level3_smallest = level3_read | level3_forward;
  assign level4_smallest = level4_read | level4_forward;
  assign level5_smallest = level5_read | level5_forward;

  for (genvar w = 0; w < 4; w++) begin : level2_word_of
    assign level2_word[w] = {level2_order[w], level2_entry[4*w + 3], level2_entry[4*w + 2],
                             level2_entry[4*w + 1], level2_entry[4*w]};
  end

  // STAGE UNITS
  // Stages 2 and 3 each have a unit beside the macros they read. Ops start only in every
  // second cycle, so stages 4 and 5 never hold ops together and share one unit. Level 5
  // gives out nothing except in the cycle after a read, so stage 5 sees no child.
  logic [3:0]   first0;
  logic [3:0]   first1;
  logic [1:0]   child0;
  logic [1:0]   child1;
  logic [1:0]   child2;
  logic [1:0]   child3;
  logic [1:0]   child45;
  logic [113:0] smallest0;
  logic [113:0] smallest1;
  logic         descend0;
  logic         descend1;
  logic         descend2;
  logic         descend3;
  logic         descend45;
  logic [5:0]   entry_order1;
  logic [5:0]   entry_order2;
  logic [5:0]   entry_order3;
  logic [5:0]   entry_order45;
  logic [5:0]   child_order1;
  logic [5:0]   child_order2;
  logic [5:0]   child_order3;
  logic [5:0]   child_order45;
  logic [3:0]   entry_first1;
  logic [3:0]   entry_first3;
  logic [3:0]   entry_first45;
  logic [3:0]   child_first1;
  logic [3:0]   child_first3;
  logic [3:0]   child_first45;
  logic         entry_leads1;
  logic         entry_leads2;
  logic         entry_leads3;
  logic         entry_leads45;
  logic         child_leads1;
  logic         child_leads2;
  logic         child_leads3;
  logic         child_leads45;
  logic [1:0]   position45;
  logic [461:0] node_word2;
  logic [461:0] node_word45;
  logic [113:0] op_entry;

  assign op_entry = op_pop ? {DRAINED, 112'd0} : {ROW, op_key, op_locator};

  assign child0 = {first0[3] | first0[2], first0[3] | first0[1]};
  assign child1 = {first1[3] | first1[2], first1[3] | first1[1]};
  assign child2 = {level3_first[3] | level3_first[2], level3_first[3] | level3_first[1]};
  assign child3 = {level4_first[3] | level4_first[2], level4_first[3] | level4_first[1]};
  assign child45 = {level5_first[3] | level5_first[2], level5_first[3] | level5_first[1]};

  // The sibling words of stages 2, 4 and 5 are selected by flip-flops set a cycle early,
  // one set for each group of bits, which synthesis keeps apart. Stage 4 runs in the
  // cycles with slot high and stage 5 in the others, so the phase of slot picks the word
  // of the shared unit.
  localparam int WORD_GROUPS = 8;

  logic [3:0] word2_select [WORD_GROUPS];   // one-hot level 2 word
  logic       word45_level4 [WORD_GROUPS];
  logic       word45_level5 [WORD_GROUPS];

  for (genvar g = 0; g < WORD_GROUPS; g++) begin : word_select
    (* keep *) always_ff @(posedge clk) begin
      word2_select[g] <= pick1;
      word45_level4[g] <= ~slot;
      word45_level5[g] <= slot;
    end
  end

  always_ff @(posedge clk)
    position45 <= slot ? child45 : child3;

  always_comb
    for (int i = 0; i < 462; i++) begin
      node_word2[i] = 1'b0;
      for (int w = 0; w < 4; w++)
        node_word2[i] = node_word2[i] | (word2_select[i*WORD_GROUPS/462][w] & level2_word[w][i]);
      node_word45[i] = (word45_level4[i*WORD_GROUPS/462] & level4_held[i])
                     | (word45_level5[i*WORD_GROUPS/462] & level5_held[i]);
    end

  // The root has no siblings, so stage 0 only compares.
  heap_compare u_stage0 (
    .a    (smallest0),
    .b    (op_entry),
    .less (descend0)
  );

  heap_stage u_stage1 (
    .entry       (entry1),
    .smallest    (smallest1),
    .position    (node1),
    .node_word   (level1_word),
    .descend     (descend1),
    .entry_order (entry_order1),
    .child_order (child_order1),
    .entry_first (entry_first1),
    .child_first (child_first1),
    .entry_leads (entry_leads1),
    .child_leads (child_leads1)
  );

  // Level 2 keeps no smallest position, stage 1 decodes its order bits a cycle early.
  heap_stage #(
    .FIRST_POSITIONS (1'b0)
  ) u_stage2 (
    .entry       (entry23),
    .smallest    (level3_smallest),
    .position    (node2[1:0]),
    .node_word   (node_word2),
    .descend     (descend2),
    .entry_order (entry_order2),
    .child_order (child_order2),
    .entry_first (),
    .child_first (),
    .entry_leads (entry_leads2),
    .child_leads (child_leads2)
  );

  heap_stage u_stage3 (
    .entry       (entry23),
    .smallest    (level4_smallest),
    .position    (node3[1:0]),
    .node_word   (level3_held),
    .descend     (descend3),
    .entry_order (entry_order3),
    .child_order (child_order3),
    .entry_first (entry_first3),
    .child_first (child_first3),
    .entry_leads (entry_leads3),
    .child_leads (child_leads3)
  );

  heap_stage u_stage45 (
    .entry       (entry45),
    .smallest    (level5_smallest),
    .position    (position45),
    .node_word   (node_word45),
    .descend     (descend45),
    .entry_order (entry_order45),
    .child_order (child_order45),
    .entry_first (entry_first45),
    .child_first (child_first45),
    .entry_leads (entry_leads45),
    .child_leads (child_leads45)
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
    end else begin
      valid1 <= accept & descend0 & ~clearing;
      valid2 <= valid1 & descend1 & ~clearing;
      valid3 <= valid2 & descend2 & ~clearing;
      valid4 <= valid3 & descend3 & ~clearing;
      valid5 <= valid4 & descend45 & ~clearing;
      write1 <= valid1;
      write2 <= valid2;
    end

  always_ff @(posedge clk) begin
    pick1 <= first0;
    node1 <= child0;
    node2 <= {node1, child1};
    node3 <= {node2, child2};
    node4 <= {node3, child3};
    node5 <= child45;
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
  // bits and smallest position for either outcome. Stage 5 has no children, so its unit
  // keeps the entry itself, whose register is reloaded before the level 5 write, and its
  // decision is not used.
  logic [113:0] decided1_child;
  logic [113:0] decided2_child;
  logic [113:0] decided3_child;
  logic [113:0] decided45_child;
  logic         decided1_descend;
  logic         decided2_descend;
  logic         decided3_descend;
  logic         decided45_descend;
  logic [5:0]   decided1_entry_order;
  logic [5:0]   decided2_entry_order;
  logic [5:0]   decided3_entry_order;
  logic [5:0]   decided45_entry_order;
  logic [5:0]   decided1_child_order;
  logic [5:0]   decided2_child_order;
  logic [5:0]   decided3_child_order;
  logic [5:0]   decided45_child_order;
  logic [3:0]   decided1_entry_first;
  logic [3:0]   decided3_entry_first;
  logic [3:0]   decided45_entry_first;
  logic [3:0]   decided1_child_first;
  logic [3:0]   decided3_child_first;
  logic [3:0]   decided45_child_first;
  logic         decided1_clk;
  logic         decided2_clk;
  logic         decided3_clk;
  logic         decided45_clk;

  clock_gate u_decided1_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (decided1_clk)
  );

  clock_gate u_decided2_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (decided2_clk)
  );

  clock_gate u_decided3_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (decided3_clk)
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
    decided1_entry_first <= entry_first1;
    decided1_child_first <= child_first1;
  end

  always_ff @(posedge decided2_clk) begin
    decided2_child <= level3_smallest;
    decided2_descend <= descend2;
    decided2_entry_order <= entry_order2;
    decided2_child_order <= child_order2;
  end

  always_ff @(posedge decided3_clk) begin
    decided3_child <= level4_smallest;
    decided3_descend <= descend3;
    decided3_entry_order <= entry_order3;
    decided3_child_order <= child_order3;
    decided3_entry_first <= entry_first3;
    decided3_child_first <= child_first3;
  end

  always_ff @(posedge decided45_clk) begin
    decided45_child <= valid5 ? entry45 : level5_smallest;
    decided45_descend <= descend45;
    decided45_entry_order <= entry_order45;
    decided45_child_order <= child_order45;
    decided45_entry_first <= entry_first45;
    decided45_child_first <= child_first45;
  end

  logic [5:0] decided1_order;
  logic [5:0] decided2_order;
  logic [5:0] decided3_order;
  logic [5:0] decided45_order;
  logic [3:0] decided1_first;
  logic [3:0] decided3_first;
  logic [3:0] decided45_first;

  assign decided1_order = decided1_descend ? decided1_child_order : decided1_entry_order;
  assign decided2_order = decided2_descend ? decided2_child_order : decided2_entry_order;
  assign decided3_order = decided3_descend ? decided3_child_order : decided3_entry_order;
  assign decided45_order = decided45_descend ? decided45_child_order : decided45_entry_order;
  assign decided1_first = decided1_descend ? decided1_child_first : decided1_entry_first;
  assign decided3_first = decided3_descend ? decided3_child_first : decided3_entry_first;
  assign decided45_first = decided45_descend ? decided45_child_first : decided45_entry_first;

  // NEW NODE VALUES
  // Each is zero outside its write cycle, which the clear sequencer relies on. The selects
  // are set with the decision, one pair for each group of bits.
  localparam int VALUE_GROUPS = 4;

  logic [113:0]            level1_value;
  logic [113:0]            level2_value;
  logic [113:0]            level3_value;
  logic [113:0]            level4_value;
  logic [VALUE_GROUPS-1:0] level1_take_child;
  logic [VALUE_GROUPS-1:0] level1_take_entry;
  logic [VALUE_GROUPS-1:0] level2_take_child;
  logic [VALUE_GROUPS-1:0] level2_take_entry;
  logic [VALUE_GROUPS-1:0] level3_take_child;
  logic [VALUE_GROUPS-1:0] level3_take_entry;
  logic [VALUE_GROUPS-1:0] level4_take_child;
  logic [VALUE_GROUPS-1:0] level4_take_entry;

  for (genvar g = 0; g < VALUE_GROUPS; g++) begin : value_select
    (* keep *) always_ff @(posedge clk)
      if (!rst_n) begin
        level1_take_child[g] <= 1'b0;
        level1_take_entry[g] <= 1'b0;
        level2_take_child[g] <= 1'b0;
        level2_take_entry[g] <= 1'b0;
        level3_take_child[g] <= 1'b0;
        level3_take_entry[g] <= 1'b0;
        level4_take_child[g] <= 1'b0;
        level4_take_entry[g] <= 1'b0;
      end else begin
        level1_take_child[g] <= valid1 & descend1;
        level1_take_entry[g] <= valid1 & ~descend1;
        level2_take_child[g] <= valid2 & descend2;
        level2_take_entry[g] <= valid2 & ~descend2;
        level3_take_child[g] <= valid3 & descend3;
        level3_take_entry[g] <= valid3 & ~descend3;
        level4_take_child[g] <= valid4 & descend45;
        level4_take_entry[g] <= valid4 & ~descend45;
      end
  end

  always_comb
    for (int i = 0; i < 114; i++) begin
      level1_value[i] = (level1_take_child[i*VALUE_GROUPS/114] & decided1_child[i])
                      | (level1_take_entry[i*VALUE_GROUPS/114] & entry1[i]);
      level2_value[i] = (level2_take_child[i*VALUE_GROUPS/114] & decided2_child[i])
                      | (level2_take_entry[i*VALUE_GROUPS/114] & entry23[i]);
      level3_value[i] = (level3_take_child[i*VALUE_GROUPS/114] & decided3_child[i])
                      | (level3_take_entry[i*VALUE_GROUPS/114] & entry45[i]);
      level4_value[i] = (level4_take_child[i*VALUE_GROUPS/114] & decided45_child[i])
                      | (level4_take_entry[i*VALUE_GROUPS/114] & entry45[i]);
    end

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

  // STAGE 0 SELECT
  // first0 is the smallest position of level 1 as stage 0 sees it, the bypass of the op
  // ahead included. It is formed a cycle early: from the decision of stage 1 when an op is
  // there, since that op writes level 1 in the next cycle, and otherwise from the word as it
  // stands after this cycle. A cleared word has its smallest entry at position 0.
  localparam int ROOT_GROUPS = 6;

  logic [3:0]             first0_next;
  logic [3:0]             level1_new_first;
  logic [ROOT_GROUPS-1:0] take_child0;   // the node written in this cycle, with the child
  logic [ROOT_GROUPS-1:0] take_entry0;   // the node written in this cycle, with the entry
  logic [3:0]             take_node0 [ROOT_GROUPS];

  assign level1_new_first = descend1 ? child_first1 : entry_first1;

  always_comb
    if (valid1)
      first0_next = level1_new_first;
    else if (clear_busy)
      first0_next = 4'b0001;
    else if (write1)
      first0_next = decided1_first;
    else
      first0_next = first0;

  always_ff @(posedge clk)
    first0 <= first0_next;

  for (genvar g = 0; g < ROOT_GROUPS; g++) begin : root_select
    (* keep *) always_ff @(posedge clk) begin
      take_child0[g] <= valid1 & descend1 & child_leads1;
      take_entry0[g] <= valid1 & ~descend1 & entry_leads1;
      take_node0[g] <= first0_next & ~({4{valid1}} & pick1);
    end
  end

  always_comb
    for (int i = 0; i < 114; i++) begin
      smallest0[i] = (take_child0[i*ROOT_GROUPS/114] & decided1_child[i])
                   | (take_entry0[i*ROOT_GROUPS/114] & entry1[i]);
      for (int j = 0; j < 4; j++)
        smallest0[i] = smallest0[i] | (take_node0[i*ROOT_GROUPS/114][j] & level1_entry[j][i]);
    end

  // LEVEL 2
  logic [3:0] level2_target;

  assign level2_target = node3[5:2];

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
      stored <= decided2_order | {6{clear_busy}};

    assign level2_order[w] = stored;
  end

  // STAGE 1 SELECT
  // Stage 1 reads the children of its node in the cycle in which the op ahead, then in
  // stage 2, writes one of them. Its smallest child is prepared in the cycle of stage 0:
  // the smallest entry of the word that stage 0 picks, leaving out the node that the op
  // ahead writes when its write lands there, is registered, and stage 1 takes it unless the
  // new value comes first. Otherwise the smallest of the nodes left is the smallest of the
  // new word, because the order bits agree with the entries. Level 2 is not written in the
  // cycle of stage 0, and an op that meets a clear stops there, so the stored word is the
  // one read.
  localparam int LEVEL2_GROUPS = 4;

  logic                     level2_hit_next;
  logic [3:0]               level2_bypass_next;
  logic [3:0]               level2_bypass;     // one-hot node of the write that lands in the word read
  logic                     level2_new_leads;
  logic [5:0]               word1_order;
  logic [3:0]               word1_rest_next;
  logic [3:0]               word1_rest;        // smallest of the nodes that the write leaves
  logic [113:0]             word1_best_next;
  logic [113:0]             word1_best;
  logic [LEVEL2_GROUPS-1:0] take_child1;
  logic [LEVEL2_GROUPS-1:0] take_entry1;
  logic [LEVEL2_GROUPS-1:0] take_rest1;

  assign level2_hit_next = valid2 & node2[3:2] == child0;
  assign level2_bypass_next = {4{level2_hit_next}} & (4'b0001 << node2[1:0]);
  assign level2_new_leads = level2_hit_next & (descend2 ? child_leads2 : entry_leads2);

  always_comb begin
    word1_order = '0;
    for (int w = 0; w < 4; w++)
      word1_order = word1_order | ({6{first0[w]}} & level2_order[w]);
  end

  heap_smallest u_word1_rest (
    .order   (word1_order),
    .exclude (level2_bypass_next),
    .first   (word1_rest_next)
  );

  always_comb begin
    word1_best_next = '0;
    for (int w = 0; w < 4; w++)
      for (int j = 0; j < 4; j++)
        word1_best_next = word1_best_next | ({114{first0[w] & word1_rest_next[j]}} & level2_entry[4*w + j]);
  end

  always_ff @(posedge clk) begin
    level2_bypass <= level2_bypass_next;
    word1_rest <= word1_rest_next;
    word1_best <= word1_best_next;
  end

  for (genvar g = 0; g < LEVEL2_GROUPS; g++) begin : level2_select
    (* keep *) always_ff @(posedge clk) begin
      take_child1[g] <= level2_new_leads & descend2;
      take_entry1[g] <= level2_new_leads & ~descend2;
    end

    assign take_rest1[g] = ~take_child1[g] & ~take_entry1[g];
  end

  assign first1 = ({4{take_rest1[0]}} & word1_rest) | ({4{~take_rest1[0]}} & level2_bypass);

  always_comb
    for (int i = 0; i < 114; i++)
      smallest1[i] = (take_child1[i*LEVEL2_GROUPS/114] & decided2_child[i])
                   | (take_entry1[i*LEVEL2_GROUPS/114] & entry23[i])
                   | (take_rest1[i*LEVEL2_GROUPS/114] & word1_best[i]);

  // LEVEL 3
  // Levels 3 and 4 clear all 64 words in the first 64 cycles of the clear.
  heap_sram_level #(
    .ADDRESS_BITS (6),
    .FIRST_INDEX  (21)
  ) u_level3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read               (valid1),
    .read_address       ({2'd0, node1, child1}),
    .capture            (valid2),
    .capture_address    ({2'd0, node2}),
    .decide             (valid3),
    .decide_position    (node3[1:0]),
    .value              (level3_value),
    .order              (decided3_order),
    .first              (decided3_first),
    .decide_descend     (descend3),
    .decide_child_first (child_first3),
    .decide_entry_first (entry_first3),
    .decide_child_leads (child_leads3),
    .decide_entry_leads (entry_leads3),
    .clear_load         (clear_busy & clear_count[7:6] == 2'd0),
    .clear_address      (clear_count[5:0]),
    .clear_limit        (clear_limit),
    .read_first         (level3_first),
    .read_smallest      (level3_read),
    .forward_smallest   (level3_forward),
    .held_word          (level3_held),
    .write_pending      (level3_pending)
  );

  // LEVEL 4
  heap_sram_level #(
    .ADDRESS_BITS (6),
    .FIRST_INDEX  (85)
  ) u_level4 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read               (valid2),
    .read_address       ({node2, child2}),
    .capture            (valid3),
    .capture_address    (node3),
    .decide             (valid4),
    .decide_position    (node4[1:0]),
    .value              (level4_value),
    .order              (decided45_order),
    .first              (decided45_first),
    .decide_descend     (descend45),
    .decide_child_first (child_first45),
    .decide_entry_first (entry_first45),
    .decide_child_leads (child_leads45),
    .decide_entry_leads (entry_leads45),
    .clear_load         (clear_busy & clear_count[7:6] == 2'd0),
    .clear_address      (clear_count[5:0]),
    .clear_limit        (clear_limit),
    .read_first         (level4_first),
    .read_smallest      (level4_read),
    .forward_smallest   (level4_forward),
    .held_word          (level4_held),
    .write_pending      (level4_pending)
  );

  // LEVEL 5
  heap_sram_level #(
    .ADDRESS_BITS (8),
    .FIRST_INDEX  (341),
    .DESCENDS     (1'b0)
  ) u_level5 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read               (valid3),
    .read_address       ({node3, child3}),
    .capture            (valid4),
    .capture_address    (node4),
    .decide             (valid5),
    .decide_position    (node5),
    .value              (decided45_child),
    .order              (decided45_entry_order),
    .first              (decided45_entry_first),
    .decide_descend     (1'b0),
    .decide_child_first (4'd0),
    .decide_entry_first (entry_first45),
    .decide_child_leads (1'b0),
    .decide_entry_leads (entry_leads45),
    .clear_load         (clear_busy),
    .clear_address      (clear_count),
    .clear_limit        (clear_limit),
    .read_first         (level5_first),
    .read_smallest      (level5_read),
    .forward_smallest   (level5_forward),
    .held_word          (level5_held),
    .write_pending      (level5_pending)
  );

  // STATUS
  assign busy = op_valid | valid1 | valid2 | valid3 | valid4 | valid5
              | write1 | write2 | level3_pending | level4_pending | level5_pending;

endmodule
