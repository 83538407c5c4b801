module capture_buffer
  import shaula_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [SAMPLE_W-1:0] sample_data,
  input  logic freeze,
  input  logic release_capture,
  input  logic read_enable,
  input  logic [TABLE_ADDR_W-1:0] read_index,
  output logic [SAMPLE_W-1:0] read_data,
  output logic read_valid
);

  localparam int BANKS = 2;
  localparam int WORD_ADDRESS_W = 9;
  localparam int POINTER_W = WORD_ADDRESS_W + 1;

  // in the freeze cycle the write register holds sample n0 + DETECT_OFFSET - 1, which lies
  // PREAMBLE_LEN + DETECT_OFFSET - 2 = 517 words after the first preamble sample n0 - 255
  localparam int BASE_OFFSET = PREAMBLE_LEN + DETECT_OFFSET - 2;

  // freeze and release
  logic frozen;
  logic writing;

  assign writing = !frozen && !freeze;

  always_ff @(posedge clk) begin
    if (!rst_n)
      frozen <= 1'b0;
    else if (freeze)
      frozen <= 1'b1;
    else if (release_capture)
      frozen <= 1'b0;
  end

  // write pointer
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] next_pointer;
  logic [POINTER_W-1:0] pointer_next;
  logic [BANKS-1:0] write_enable_next;

  assign next_pointer = write_pointer + 1'b1;

  always_comb begin
    if (!rst_n) begin
      pointer_next = '0;
      write_enable_next = '0;
    end else if (writing) begin
      pointer_next = next_pointer;
      write_enable_next = next_pointer[WORD_ADDRESS_W] ? 2'b10 : 2'b01;
    end else begin
      pointer_next = write_pointer;
      write_enable_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    write_pointer <= pointer_next;
  end

  // write pipelines
  // Every bank takes its own copy of the write registers, placed in its edge
  // channel beside the port-0 pins. The address copies take the pointer's
  // next value, so they always equal write_pointer.
  logic [SAMPLE_W-1:0] bank_write_data [BANKS];
  logic [WORD_ADDRESS_W-1:0] bank_write_address [BANKS];
  logic [BANKS-1:0] bank_write_enable;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write_data[bank] <= sample_data;
      bank_write_address[bank] <= pointer_next[WORD_ADDRESS_W-1:0];
      bank_write_enable[bank] <= write_enable_next[bank];
    end
  end

  // each copy holds what one shared write register would
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      assert (bank_write_data[bank] == $past(sample_data));
      assert (bank_write_address[bank] == write_pointer[WORD_ADDRESS_W-1:0]);
      assert (!bank_write_enable[bank] || write_pointer[WORD_ADDRESS_W] == bank[0]);
    end
    assert ($onehot0(bank_write_enable));
  end

  // preamble base, taken when the writes stop
  logic [POINTER_W-1:0] read_base;

  always_ff @(posedge clk) begin
    if (freeze && !frozen)
      read_base <= write_pointer - POINTER_W'(BASE_OFFSET);
  end

  // read address register
  logic [POINTER_W-1:0] read_pointer;
  logic [WORD_ADDRESS_W-1:0] read_address;
  logic [BANKS-1:0] read_bank;

  assign read_pointer = read_base + POINTER_W'(read_index);

  always_ff @(posedge clk) begin
    read_address <= read_pointer[WORD_ADDRESS_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_bank <= '0;
    else if (read_enable)
      read_bank <= read_pointer[WORD_ADDRESS_W] ? 2'b10 : 2'b01;
    else
      read_bank <= '0;
  end

  // banks
  logic [SAMPLE_W-1:0] bank_data [BANKS];

  sram_512x32 u_bank0 (
    .clk(clk),
    .test_mode(test_mode),
    .write_enable(bank_write_enable[0]),
    .write_address(bank_write_address[0]),
    .write_data(bank_write_data[0]),
    .read_enable(read_bank[0]),
    .read_address(read_address),
    .read_data(bank_data[0])
  );

  sram_512x32 u_bank1 (
    .clk(clk),
    .test_mode(test_mode),
    .write_enable(bank_write_enable[1]),
    .write_address(bank_write_address[1]),
    .write_data(bank_write_data[1]),
    .read_enable(read_bank[1]),
    .read_address(read_address),
    .read_data(bank_data[1])
  );

  // read cycle in the macro
  logic [BANKS-1:0] access_bank;

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_bank <= '0;
    else
      access_bank <= read_bank;
  end

  // read data registers
  // dout1 settles after the falling edge, so nothing may stand between a
  // macro and its register
  logic [SAMPLE_W-1:0] bank_register [BANKS];
  logic [BANKS-1:0] loaded_bank;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++)
      bank_register[bank] <= bank_data[bank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      loaded_bank <= '0;
    else
      loaded_bank <= access_bank;
  end

  // bank select
  always_ff @(posedge clk) begin
    if (loaded_bank[1])
      read_data <= bank_register[1];
    else if (loaded_bank[0])
      read_data <= bank_register[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= |loaded_bank;
  end

endmodule
