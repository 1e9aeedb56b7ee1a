// ============================================================================
// qm_cell_buffer.v : cell buffer macros, write fan-out, bank read mux
// ============================================================================

module qm_cell_buffer (
  input          clk,
  input          reset,
  input          write_next,
  input  [9:0]   write_cell,
  input  [511:0] write_data,
  input          read_next,
  input  [9:0]   read_cell,
  output [511:0] read_data
);

  // ==========================================================================
  // Macro input flops
  // ==========================================================================

  reg [7:0]  address;
  reg        write_strobe;
  reg [3:0]  bank_enable;
  reg [1:0]  read_bank;

  wire [1:0] access_bank = write_next ? write_cell[9:8] : read_cell[9:8];
  wire       access      = write_next | read_next;
  wire [7:0] access_row  = write_next ? write_cell[7:0] : read_cell[7:0];

  always @(posedge clk) begin
    if (reset) begin
      address      <= 8'd0;
      write_strobe <= 1'b0;
      bank_enable  <= 4'd0;
      read_bank    <= 2'd0;
    end else begin
      address      <= access_row;
      write_strobe <= write_next;
      bank_enable  <= access ? (4'd1 << access_bank) : 4'd0;
      if (read_next) begin
        read_bank <= read_cell[9:8];
      end
    end
  end

  // ==========================================================================
  // Macros, one column of four banks per slice
  // ==========================================================================

  wire [127:0] macro_data [0:15];

  genvar bank_index;
  genvar slice_index;
  generate
    for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin : g_slice
      for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin : g_bank
        qm_sram_256x128 u_sram (
          .clk        (clk),
          .enable     (bank_enable[bank_index]),
          .write      (write_strobe),
          .address    (address),
          .write_data (write_data[slice_index*128 +: 128]),
          .read_data  (macro_data[slice_index*4 + bank_index])
        );
      end

      // Bank read mux
      assign read_data[slice_index*128 +: 128] = macro_data[slice_index*4 + read_bank];
    end
  endgenerate

endmodule
