// One SRAM level of the heap and its word register, which also forwards the word being written.
module heap_sram_level #(
  parameter int ADDRESS_BITS = 6,   // 6: two 64x256 macros, 8: four 256x128 macros
  parameter int FIRST_INDEX  = 21   // heap index of the level's first node
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    read,             // from the stage two levels up
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    capture,          // the stage one level up takes the word read
  input  logic [ADDRESS_BITS-1:0] capture_address,
  input  logic                    update,           // one node takes a new value, the word is written
  input  logic [1:0]              position,
  input  logic [113:0]            value,
  input  logic [5:0]              order,
  input  logic                    clear_load,
  input  logic [ADDRESS_BITS-1:0] clear_address,
  input  logic [10:0]             clear_limit,
  output logic [3:0]              read_first,       // smallest child of the word read, one-hot
  output logic [113:0]            read_smallest,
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

  logic [113:0]            held_entry [4];
  logic [5:0]              held_order;
  logic [ADDRESS_BITS-1:0] held_address;
  logic [113:0]            write_entry [4];
  logic [5:0]              write_order;
  logic [113:0]            macro_entry [4];
  logic [113:0]            read_entry [4];
  logic [3:0]              read_select;
  logic [5:0]              macro_order;
  logic                    clear_write;
  logic                    take_held;
  logic                    take_macro;

  assign held_word = {held_order, held_entry[3], held_entry[2], held_entry[1], held_entry[0]};
  assign write_order = update ? order : held_order;

  // MACROS
  // Each macro keeps a copy of the order bits beside its entries, so that the smallest child
  // is decoded next to each macro's read data.
  logic [ADDRESS_BITS-1:0] macro_address;
  logic                    macro_enable;
  logic                    macro_store;

  assign macro_store = update | clear_write;
  assign macro_enable = read | macro_store;
  assign macro_address = macro_store ? held_address : read_address;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [BANK_BITS-1:0] read_data;
    logic [BANK_BITS-1:0] write_data;
    logic [5:0]           read_order;
    logic [3:0]           first;

    always_comb begin
      write_data = '0;
      for (int e = 0; e < PER_BANK; e++)
        write_data[114*e +: 114] = write_entry[PER_BANK*b + e];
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

    assign read_order = ({6{take_held}} & write_order) | ({6{take_macro}} & read_data[114*PER_BANK +: 6]);

    heap_smallest u_smallest (
      .enable (take_held | take_macro),
      .order  (read_order),
      .first  (first)
    );

    for (genvar e = 0; e < PER_BANK; e++) begin : place
      assign macro_entry[PER_BANK*b + e] = read_data[114*e +: 114];
      assign read_select[PER_BANK*b + e] = first[PER_BANK*b + e];
    end

    if (b == 0) begin : copy
      assign macro_order = read_data[114*PER_BANK +: 6];
      assign read_first = first;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      clear_write <= 1'b0;
    else
      clear_write <= clear_load;

  assign write_pending = macro_store;

  // FORWARDING
  // The read outputs are zero except in the cycle after a read, so a stage unit takes the
  // outputs of the levels it serves with an OR.
  logic hit;

  assign hit = read_address == held_address;

  always_ff @(posedge clk)
    if (!rst_n) begin
      take_held <= 1'b0;
      take_macro <= 1'b0;
    end else begin
      take_held <= read & hit;
      take_macro <= read & ~hit;
    end

  always_comb begin
    read_smallest = '0;
    for (int j = 0; j < 4; j++) begin
      read_entry[j] = ({114{take_held}} & write_entry[j]) | ({114{take_macro}} & macro_entry[j]);
      read_smallest = read_smallest | ({114{read_select[j]}} & read_entry[j]);
    end
  end

  // WORD REGISTER
  // A cleared word is empty nodes before drained ones, so every pair is in position order.
  logic from_macro;

  assign from_macro = capture & take_macro;

  for (genvar j = 0; j < 4; j++) begin : node
    logic [113:0] stored;
    logic [10:0]  clear_index;
    logic         drained;
    logic         entry_clk;

    assign clear_index = 11'(FIRST_INDEX) + 11'({clear_address, 2'(j)});
    assign drained = clear_index >= clear_limit;
    assign write_entry[j] = update & position == 2'(j) ? value : held_entry[j];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture | (update & position == 2'(j)) | clear_load),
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
    if (clear_load)
      held_order <= 6'h3f;
    else if (from_macro)
      held_order <= macro_order;
    else
      held_order <= write_order;

  always_ff @(posedge clk)
    if (clear_load)
      held_address <= clear_address;
    else if (capture)
      held_address <= capture_address;

endmodule
