// Read and write pools of one channel with their compare and allocate stages.
// A request from the mapper is compared at E3 against every valid entry and against the
// request being allocated, and is written into its entry at E4. Entries are numbered
// reads first, then writes. Hazard bits clear when the older entry's column command
// leaves the issue register, and ACT and PRE from the DFI register update the row-hit bits.
module mcs_ch_pool
  import lodwar_mcs_pkg::*;
#(
  parameter int READ_POOL_DEPTH = 32,
  localparam int ENTRIES = READ_POOL_DEPTH + WRITE_POOL_DEPTH,
  localparam int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   test_enable,
  input  logic [7:0]                             age_cap,

  // E2 request
  input  logic                                   req_valid,
  input  mapped_request_t                        req,

  // Write-entry free list
  output logic                                   write_entry_available,
  output logic [WENTRY_W-1:0]                    write_entry_next,
  input  logic                                   write_entry_take,
  input  logic                                   write_data_present,
  input  logic [WENTRY_W-1:0]                    write_data_entry,

  // Entry freed by the column command in the issue register
  input  logic                                   free_valid,
  input  logic                                   free_write,
  input  logic [5:0]                             free_entry,

  // ACT and PRE in the DFI register
  input  logic                                   broadcast_act,
  input  logic                                   broadcast_pre,
  input  logic                                   broadcast_pre_all,
  input  logic [BANK_W-1:0]                      broadcast_bank,
  input  logic [ROW_W-1:0]                       broadcast_row,

  // Open-row table
  input  logic [BANKS-1:0]                       table_open,
  input  logic [BANKS-1:0][ROW_W-1:0]            table_row,

  // Entry state
  output logic [ENTRIES-1:0][BANK_W-1:0]         entry_bank,
  output logic [ENTRIES-1:0][ROW_W-1:0]          entry_row,
  output logic [ENTRIES-1:0][COL_W-1:0]          entry_column,
  output logic [ENTRIES-1:0]                     entry_row_hit,
  output logic [ENTRIES-1:0]                     entry_bank_open,
  output logic [ENTRIES-1:0]                     entry_schedulable,
  output logic [ENTRIES-1:0]                     entry_over_age,
  output logic [ENTRIES-1:0][ENTRIES-1:0]        entry_older,
  output logic [WRITE_POOL_DEPTH-1:0]            write_waited_on,

  // Allocation and occupancy
  output logic                                   allocate_valid,
  output logic [BANK_W-1:0]                      allocate_bank,
  output logic [5:0]                             write_count,
  output logic                                   pool_empty,
  output logic                                   pipeline_busy,

  // Payload store
  output logic                                   payload_write_valid,
  output logic                                   payload_write_is_write,
  output logic [5:0]                             payload_write_entry,
  output tag_t                                   payload_write_tag
);

  localparam int READS = READ_POOL_DEPTH;
  localparam int WRITES = WRITE_POOL_DEPTH;

  logic [ENTRIES-1:0] entry_valid;

  // Entry freed this cycle
  logic [ENTRIES-1:0] freed;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (i < READS) begin
        freed[i] = free_valid & ~free_write & (free_entry == 6'(i));
      end else begin
        freed[i] = free_valid & free_write & (free_entry == 6'(i - READS));
      end
    end
  end

  // Compare register (E3)
  logic                    compare_valid;
  logic                    compare_write;
  logic [ENTRY_W-1:0]      compare_entry;
  logic [BANK_W-1:0]       compare_bank;
  logic [ROW_W-1:0]        compare_row;
  logic [COL_W-1:0]        compare_column;
  logic                    compare_row_hit;
  logic                    compare_bank_open;
  logic [ENTRIES-1:0]      compare_hazard;
  tag_t                    compare_tag;

  // Request lookup
  logic [BANK_W-1:0] request_bank;
  logic [ENTRIES-1:0] request_hazard;
  logic request_bank_open;
  logic request_row_hit;
  logic [ENTRY_W-1:0] request_entry;
  logic [ENTRY_W-1:0] read_choice;

  assign request_bank = {req.rank, req.bank_group, req.bank};

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic same_line;
      same_line = (entry_bank[j] == request_bank) & (entry_row[j] == req.row) & (entry_column[j] == req.column);
      request_hazard[j] = entry_valid[j] & ~freed[j] & same_line & (req.write | (j >= READS));
    end

    // Request in allocate, not yet in the pool
    if (compare_valid & (req.write | compare_write)) begin
      if ((compare_bank == request_bank) & (compare_row == req.row) & (compare_column == req.column)) begin
        request_hazard[compare_entry] = 1'b1;
      end
    end
  end

  // Row state of the request, with the ACT or PRE now in the DFI register applied
  always_comb begin
    request_bank_open = table_open[request_bank];
    request_row_hit = table_open[request_bank] & (table_row[request_bank] == req.row);
    if (broadcast_act & (broadcast_bank == request_bank)) begin
      request_bank_open = 1'b1;
      request_row_hit = broadcast_row == req.row;
    end else if ((broadcast_pre & (broadcast_bank == request_bank)) | (broadcast_pre_all & (broadcast_bank[BANK_W-1] == req.rank))) begin
      request_bank_open = 1'b0;
      request_row_hit = 1'b0;
    end
  end

  // Lowest free read entry. The entry held by the compare register is taken already.
  always_comb begin
    read_choice = '0;
    for (int i = READS - 1; i >= 0; i--) begin
      if (~entry_valid[i] & ~(compare_valid & ~compare_write & (compare_entry == ENTRY_W'(i)))) begin
        read_choice = ENTRY_W'(i);
      end
    end
  end

  assign request_entry = req.write ? ENTRY_W'(READS) + ENTRY_W'(req.write_entry) : read_choice;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_write <= req.write;
    compare_entry <= request_entry;
    compare_bank <= request_bank;
    compare_row <= req.row;
    compare_column <= req.column;
    compare_row_hit <= request_row_hit;
    compare_bank_open <= request_bank_open;
    compare_hazard <= request_hazard;
    compare_tag.write <= req.write;
    compare_tag.error <= 1'b0;
    compare_tag.critical_half <= req.critical_half;
    compare_tag.id <= req.id;
    compare_tag.source <= req.source;
    compare_tag.qos <= req.qos;
  end

  // Allocate (E4)
  logic [ENTRIES-1:0] allocate_here;
  logic allocate_open;
  logic allocate_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      allocate_here[i] = compare_valid & (compare_entry == ENTRY_W'(i));
    end
  end

  always_comb begin
    allocate_open = compare_bank_open;
    allocate_hit = compare_row_hit;
    if (broadcast_act & (broadcast_bank == compare_bank)) begin
      allocate_open = 1'b1;
      allocate_hit = broadcast_row == compare_row;
    end else if ((broadcast_pre & (broadcast_bank == compare_bank)) | (broadcast_pre_all & (broadcast_bank[BANK_W-1] == compare_bank[BANK_W-1]))) begin
      allocate_open = 1'b0;
      allocate_hit = 1'b0;
    end
  end

  assign allocate_valid = compare_valid;
  assign allocate_bank = compare_bank;

  // Entry fields. They load only at allocation, so each entry has its own clock gate.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_fields
    logic gated_clk;

    mcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_here[i]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0] row;
    logic [COL_W-1:0] column;

    always_ff @(posedge gated_clk) begin
      bank <= compare_bank;
      row <= compare_row;
      column <= compare_column;
    end

    assign entry_bank[i] = bank;
    assign entry_row[i] = row;
    assign entry_column[i] = column;
  end

  // Valid, row hit and age
  logic [ENTRIES-1:0][7:0] entry_age;
  logic [3:0] age_prescale;
  logic age_tick;

  assign age_tick = age_prescale == 4'hf;

  always_ff @(posedge clk) begin
    if (rst) begin
      age_prescale <= '0;
    end else begin
      age_prescale <= age_prescale + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_row_hit <= '0;
      entry_bank_open <= '0;
      entry_age <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate_here[i]) begin
          entry_valid[i] <= 1'b1;
          entry_row_hit[i] <= allocate_hit;
          entry_bank_open[i] <= allocate_open;
          entry_age[i] <= '0;
        end else begin
          if (freed[i]) begin
            entry_valid[i] <= 1'b0;
          end
          if (broadcast_act & (broadcast_bank == entry_bank[i])) begin
            entry_row_hit[i] <= broadcast_row == entry_row[i];
            entry_bank_open[i] <= 1'b1;
          end else if ((broadcast_pre & (broadcast_bank == entry_bank[i])) | (broadcast_pre_all & (broadcast_bank[BANK_W-1] == entry_bank[i][BANK_W-1]))) begin
            entry_row_hit[i] <= 1'b0;
            entry_bank_open[i] <= 1'b0;
          end
          if (age_tick & (entry_age[i] != 8'hff)) begin
            entry_age[i] <= entry_age[i] + 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_over_age[i] = (age_cap != '0) & (entry_age[i] >= age_cap);
    end
  end

  // Hazard masks. Reads wait only on writes, so a read entry keeps write bits alone. An
  // empty flag per entry is registered beside each mask to keep the wide OR out of the picks.
  logic [READS-1:0][WRITES-1:0] read_hazard;
  logic [READS-1:0][WRITES-1:0] read_hazard_next;
  logic [WRITES-1:0][ENTRIES-1:0] write_hazard;
  logic [WRITES-1:0][ENTRIES-1:0] write_hazard_next;
  logic [ENTRIES-1:0] hazard_clear;

  always_comb begin
    for (int i = 0; i < READS; i++) begin
      if (allocate_here[i]) begin
        read_hazard_next[i] = compare_hazard[ENTRIES-1:READS] & ~freed[ENTRIES-1:READS];
      end else begin
        read_hazard_next[i] = read_hazard[i] & ~freed[ENTRIES-1:READS];
      end
    end
    for (int i = 0; i < WRITES; i++) begin
      if (allocate_here[READS + i]) begin
        write_hazard_next[i] = compare_hazard & ~freed;
      end else begin
        write_hazard_next[i] = write_hazard[i] & ~freed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_hazard <= '0;
      write_hazard <= '0;
      hazard_clear <= '1;
    end else begin
      read_hazard <= read_hazard_next;
      write_hazard <= write_hazard_next;
      for (int i = 0; i < READS; i++) begin
        hazard_clear[i] <= read_hazard_next[i] == '0;
      end
      for (int i = 0; i < WRITES; i++) begin
        hazard_clear[READS + i] <= write_hazard_next[i] == '0;
      end
    end
  end

  always_comb begin
    write_waited_on = '0;
    for (int i = 0; i < READS; i++) begin
      write_waited_on = write_waited_on | (read_hazard[i] & {WRITES{entry_valid[i]}});
    end
  end

  // Write data present
  logic [WRITES-1:0] data_present;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_present <= '0;
    end else begin
      for (int i = 0; i < WRITES; i++) begin
        if (write_data_present & (write_data_entry == WENTRY_W'(i))) begin
          data_present[i] <= 1'b1;
        end else if (freed[READS + i]) begin
          data_present[i] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < READS; i++) begin
      entry_schedulable[i] = entry_valid[i] & ~freed[i] & hazard_clear[i];
    end
    for (int i = 0; i < WRITES; i++) begin
      entry_schedulable[READS + i] = entry_valid[READS + i] & ~freed[READS + i] & hazard_clear[READS + i] & data_present[i];
    end
  end

  // Age matrix, upper triangle: bit (i, j) with i < j is set when entry i is older
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_age_bit
      if (i < j) begin : g_stored
        logic older;

        always_ff @(posedge clk) begin
          if (allocate_here[j]) begin
            older <= 1'b1;
          end else if (allocate_here[i]) begin
            older <= 1'b0;
          end
        end

        assign entry_older[i][j] = older;
        assign entry_older[j][i] = ~older;
      end else if (i == j) begin : g_diagonal
        assign entry_older[i][j] = 1'b0;
      end
    end
  end

  // Write-entry free list
  logic [WRITES-1:0] write_free;
  logic [WRITES-1:0] write_free_next;

  always_comb begin
    write_free_next = write_free;
    if (write_entry_take) begin
      write_free_next[write_entry_next] = 1'b0;
    end
    write_free_next = write_free_next | freed[ENTRIES-1:READS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_free <= '1;
      write_entry_available <= 1'b0;
      write_entry_next <= '0;
    end else begin
      write_free <= write_free_next;
      write_entry_available <= write_free_next != '0;
      for (int i = WRITES - 1; i >= 0; i--) begin
        if (write_free_next[i]) begin
          write_entry_next <= WENTRY_W'(i);
        end
      end
    end
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 6'(allocate_valid & compare_write) - 6'(free_valid & free_write);
    end
  end

  assign pool_empty = entry_valid == '0;
  assign pipeline_busy = req_valid | compare_valid;

  // Payload store
  always_ff @(posedge clk) begin
    if (rst) begin
      payload_write_valid <= 1'b0;
    end else begin
      payload_write_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    payload_write_is_write <= compare_write;
    payload_write_entry <= compare_write ? 6'(compare_entry - ENTRY_W'(READS)) : 6'(compare_entry);
    payload_write_tag <= compare_tag;
  end

endmodule
