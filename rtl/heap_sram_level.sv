// One SRAM level of the heap and its word register, which also forwards the word being written.
module heap_sram_level #(
  parameter int ADDRESS_BITS = 6,   // 6: two 64x256 macros, 8: four 256x128 macros
  parameter int FIRST_INDEX  = 21,  // heap index of the level's first node
  parameter bit DESCENDS     = 1'b1 // 0 when no child moves up into the level
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    read,             // from the stage two levels up
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    capture,          // the stage one level up takes the word read
  input  logic [ADDRESS_BITS-1:0] capture_address,
  input  logic                    decide,           // the stage of this level decides a node
  input  logic [1:0]              decide_position,  // and that node takes its new value in the next cycle
  input  logic [113:0]            value,
  input  logic [5:0]              order,
  input  logic [3:0]              first,            // smallest position of the updated word, one-hot
  input  logic                    decide_descend,   // outcome of the decision, with decide
  input  logic [3:0]              decide_child_first, // smallest position if the child moves up
  input  logic [3:0]              decide_entry_first, // smallest position if the entry stays
  input  logic                    decide_child_leads, // the child would be the smallest
  input  logic                    decide_entry_leads, // the entry would be the smallest
  input  logic                    clear_load,
  input  logic [ADDRESS_BITS-1:0] clear_address,
  input  logic [10:0]             clear_limit,
  output logic [3:0]              read_first,       // smallest child of the word read, one-hot
  output logic [113:0]            read_smallest,    // smallest child from the macros
  output logic [113:0]            forward_smallest, // smallest child from the word register
  output logic [461:0]            held_word,
  output logic                    write_pending
);

  // The register takes the word read for the stage one level up, which that stage and the
  // stage of this level use. In the cycle after the decision the new node value is merged
  // into it on the way to the macros. An op reads a level one edge before the op ahead
  // writes it, and then takes the merged word from here.

  localparam int BANKS     = ADDRESS_BITS == 6 ? 2 : 4;
  localparam int PER_BANK  = 4 / BANKS;
  localparam int BANK_BITS = 512 / BANKS;
  localparam int GROUPS    = 4;

  logic [113:0]            held_entry [4];
  logic [5:0]              held_order;
  logic [3:0]              held_first;
  logic [ADDRESS_BITS-1:0] held_address;
  logic [113:0]            write_entry [4];
  logic [5:0]              write_order;
  logic [3:0]              write_first;
  logic [113:0]            macro_entry [4];
  logic [3:0]              macro_first;
  logic [5:0]              macro_order;
  logic [113:0]            macro_pick [4];   // select of each entry bit, from the macro's own copies
  logic                    clear_write;
  logic                    update;           // one node takes a new value, the word is written
  logic [3:0]              update_node [GROUPS];
  logic                    hit;
  logic [BANKS-1:0]        take_macro;       // one copy for each bank

  assign held_word = {held_order, held_entry[3], held_entry[2], held_entry[1], held_entry[0]};

  // UPDATE
  // The one-hot node that takes the new value selects 114 bits in three places, so it is
  // registered with the decision, one copy for each group of bits, kept apart in synthesis.
  always_ff @(posedge clk)
    if (!rst_n)
      update <= 1'b0;
    else
      update <= decide;

  for (genvar g = 0; g < GROUPS; g++) begin : update_select
    (* keep *) always_ff @(posedge clk)
      if (!rst_n)
        update_node[g] <= '0;
      else
        update_node[g] <= {4{decide}} & (4'b0001 << decide_position);
  end

  assign write_order = update ? order : held_order;
  assign write_first = update ? first : held_first;

  // MACROS
  // Bank 0 keeps the order bits beside its entries. The spare bits of every bank hold copies
  // of the one-hot smallest position of its own entries, so that the smallest child is
  // selected straight from the read data, each copy driving one group of entry bits.
  logic [ADDRESS_BITS-1:0] macro_address;
  logic                    macro_enable;
  logic                    macro_store;

  assign macro_store = update | clear_write;
  assign macro_enable = read | macro_store;
  assign macro_address = macro_store ? held_address : read_address;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    localparam int START  = 114 * PER_BANK + (b == 0 ? 6 : 0);
    localparam int COPIES = (BANK_BITS - START) / PER_BANK;

    logic [BANK_BITS-1:0] read_data;
    logic [BANK_BITS-1:0] write_data;

    always_comb begin
      write_data = '0;
      for (int e = 0; e < PER_BANK; e++) begin
        write_data[114*e +: 114] = write_entry[PER_BANK*b + e];
        for (int c = 0; c < COPIES; c++)
          write_data[START + PER_BANK*c + e] = write_first[PER_BANK*b + e];
      end
      if (b == 0)
        write_data[114*PER_BANK +: 6] = write_order;
    end

    if (BANKS == 2) begin : wide
      sram_64x256 u_sram (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (macro_store),
        .address    (macro_address),
        .write_data (write_data),
        .read_data  (read_data)
      );
    end else begin : narrow
      sram_256x128 u_sram (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (macro_store),
        .address    (macro_address),
        .write_data (write_data),
        .read_data  (read_data)
      );
    end

    // Synthesis keeps the copies apart, so that each bank's selects start at its own flop.
    (* keep *) always_ff @(posedge clk)
      if (!rst_n)
        take_macro[b] <= 1'b0;
      else
        take_macro[b] <= read & ~hit;

    for (genvar e = 0; e < PER_BANK; e++) begin : place
      assign macro_entry[PER_BANK*b + e] = read_data[114*e +: 114];
      assign macro_first[PER_BANK*b + e] = read_data[START + e];

      for (genvar i = 0; i < 114; i++) begin : pick
        assign macro_pick[PER_BANK*b + e][i] = take_macro[b] & read_data[START + PER_BANK*(i*COPIES/114) + e];
      end
    end

    if (b == 0) begin : copy
      assign macro_order = read_data[114*PER_BANK +: 6];
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      clear_write <= 1'b0;
    else
      clear_write <= clear_load;

  assign write_pending = macro_store;

  // FORWARDING
  // The read outputs are zero except in the cycle after a read. The smallest child from the
  // word register leaves on its own port and the stage ORs it in, so that synthesis keeps
  // the select of the macro data shallow.
  //
  // The forwarded child is the new value or one of the held entries. Its selects are
  // registered in the cycle of the decision from the stage's smallest position for both
  // outcomes, so that only a mux on the registered outcome lies between the flops and the
  // 114-bit select. A copy of each is kept for every group of bits.
  logic                    from_macro;
  logic                    forward;
  logic [3:0]              held_first_next;
  logic [GROUPS-1:0]       forward_value;      // the new value's node is forwarded
  logic [3:0]              forward_node [GROUPS];   // the other nodes of a written word
  logic [3:0]              forward_held [GROUPS];   // the smallest node of a word not written
  logic [GROUPS-1:0]       outcome_descend;
  logic [GROUPS-1:0]       outcome_child_leads;
  logic [GROUPS-1:0]       outcome_entry_leads;
  logic [3:0]              outcome_child_first [GROUPS];
  logic [3:0]              outcome_entry_first [GROUPS];
  logic [GROUPS-1:0]       select_value;
  logic [3:0]              select_node [GROUPS];
  logic                    take_held;          // the word register is forwarded, for coverage

  assign hit = read_address == held_address;
  assign from_macro = capture & take_macro[0];
  assign forward = read & hit;

  always_comb
    if (clear_load)
      held_first_next = 4'b0001;
    else if (from_macro)
      held_first_next = macro_first;
    else if (capture | update)
      held_first_next = write_first;
    else
      held_first_next = held_first;

  for (genvar g = 0; g < GROUPS; g++) begin : forward_select
    (* keep *) always_ff @(posedge clk)
      if (!rst_n) begin
        forward_value[g] <= 1'b0;
        forward_node[g] <= '0;
        forward_held[g] <= '0;
      end else begin
        forward_value[g] <= forward & decide;
        forward_node[g] <= {4{forward & decide}} & ~(4'b0001 << decide_position);
        forward_held[g] <= {4{forward & ~decide}} & held_first_next;
      end

    (* keep *) always_ff @(posedge clk) begin
      outcome_entry_leads[g] <= decide_entry_leads;
      outcome_entry_first[g] <= decide_entry_first;
    end

    if (DESCENDS) begin : child
      (* keep *) always_ff @(posedge clk) begin
        outcome_descend[g] <= decide_descend;
        outcome_child_leads[g] <= decide_child_leads;
        outcome_child_first[g] <= decide_child_first;
      end
    end else begin : no_child
      assign outcome_descend[g] = 1'b0;
      assign outcome_child_leads[g] = 1'b0;
      assign outcome_child_first[g] = '0;
    end

    assign select_value[g] = forward_value[g]
                           & (outcome_descend[g] ? outcome_child_leads[g] : outcome_entry_leads[g]);
    assign select_node[g] = forward_held[g]
                          | (forward_node[g] & (outcome_descend[g] ? outcome_child_first[g]
                                                                   : outcome_entry_first[g]));
  end

  assign take_held = forward_value[0] | (|forward_held[0]);

  assign read_first = ({4{take_macro[0]}} & macro_first) | select_node[0]
                    | ({4{select_value[0]}} & update_node[0]);

  always_comb begin
    read_smallest = '0;
    for (int j = 0; j < 4; j++)
      read_smallest = read_smallest | (macro_pick[j] & macro_entry[j]);
    for (int i = 0; i < 114; i++) begin
      forward_smallest[i] = select_value[i*GROUPS/114] & value[i];
      for (int j = 0; j < 4; j++)
        forward_smallest[i] = forward_smallest[i] | (select_node[i*GROUPS/114][j] & held_entry[j][i]);
    end
  end

  // WORD REGISTER
  // A cleared word is empty nodes before drained ones, so every pair is in position order.
  for (genvar j = 0; j < 4; j++) begin : node
    logic [113:0] stored;
    logic [10:0]  clear_index;
    logic         drained;
    logic         entry_clk;

    assign clear_index = 11'(FIRST_INDEX) + 11'({clear_address, 2'(j)});
    assign drained = clear_index >= clear_limit;

    for (genvar i = 0; i < 114; i++) begin : merge
      assign write_entry[j][i] = update_node[i*GROUPS/114][j] ? value[i] : held_entry[j][i];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture | update_node[0][j] | clear_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      if (clear_load)
        stored <= {{2{drained}}, 112'd0};
      else if (from_macro)
        stored <= macro_entry[j];
      else
        stored <= write_entry[j];

    assign held_entry[j] = stored;
  end

  logic order_clk;

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (capture | update | clear_load),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk)
    if (clear_load) begin
      held_order <= 6'h3f;
      held_first <= 4'b0001;
    end else if (from_macro) begin
      held_order <= macro_order;
      held_first <= macro_first;
    end else begin
      held_order <= write_order;
      held_first <= write_first;
    end

  always_ff @(posedge clk)
    if (clear_load)
      held_address <= clear_address;
    else if (capture)
      held_address <= capture_address;

endmodule
