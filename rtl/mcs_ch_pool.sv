// Read and write pools of one channel with their compare and allocate stages.
// A request from the mapper is compared at E3 against every valid entry and against the
// request in allocate, and is written into its entry at E4. A read keeps a pointer to the
// latest older write to its line, and a write keeps that pointer and a count of the older reads
// of its line that it waits on. Same-line writes issue in order, so the latest one is all a
// request needs, and each read holds back at most the first younger write to its line.
module mcs_ch_pool
  import lodwar_mcs_pkg::*;
#(
  parameter int READ_POOL_DEPTH = READ_POOL_DEPTH_DEFAULT,
  localparam int ENTRIES = READ_POOL_DEPTH + WRITE_POOL_DEPTH
) (
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         test_enable,
  input  logic                                         age_tick,
  input  logic [7:0]                                   age_cap,

  // E2 request
  input  logic                                         req_valid,
  input  mapped_request_t                              req,

  // Write-entry free list
  output logic                                         write_entry_available,
  output logic [WENTRY_W-1:0]                          write_entry_next,
  input  logic                                         write_entry_take,
  input  logic                                         write_data_present,
  input  logic [WENTRY_W-1:0]                          write_data_entry,

  // Entry freed by the column command in the issue register
  input  logic                                         free_valid,
  input  logic                                         free_write,
  input  logic [5:0]                                   free_entry,

  // ACT and PRE in the DFI register
  input  logic                                         broadcast_act,
  input  logic                                         broadcast_pre,
  input  logic                                         broadcast_pre_all,
  input  logic [BANK_W-1:0]                            broadcast_bank,
  input  logic [ROW_W-1:0]                             broadcast_row,

  // Open-row table
  input  logic [BANKS-1:0]                             table_open,
  input  logic [BANKS-1:0][ROW_W-1:0]                  table_row,

  // Entry state, reads first
  output logic [ENTRIES-1:0][BANK_W-1:0]               entry_bank,
  output logic [ENTRIES-1:0][ROW_W-1:0]                entry_row,
  output logic [ENTRIES-1:0][COL_W-1:0]                entry_column,
  output logic [ENTRIES-1:0]                           entry_row_hit,
  output logic [ENTRIES-1:0]                           entry_bank_open,
  output logic [ENTRIES-1:0]                           entry_valid,
  output logic [ENTRIES-1:0]                           entry_schedulable,
  output logic [ENTRIES-1:0]                           entry_over_age,
  output logic [ENTRIES-1:0][7:0]                      entry_age,
  output logic [READ_POOL_DEPTH-1:0][READ_POOL_DEPTH-1:0]   read_older,
  output logic [WRITE_POOL_DEPTH-1:0][WRITE_POOL_DEPTH-1:0] write_older,
  output logic [WRITE_POOL_DEPTH-1:0]                  write_waited_on,

  // Allocation and occupancy
  output logic [5:0]                                   write_count,
  output logic                                         pool_empty,
  output logic                                         pipeline_busy,

  // Payload store
  output logic                                         payload_write_valid,
  output logic                                         payload_write_is_write,
  output logic [5:0]                                   payload_write_entry,
  output tag_t                                         payload_write_tag
);

  localparam int READS = READ_POOL_DEPTH;
  localparam int WRITES = WRITE_POOL_DEPTH;
  localparam int READ_W = $clog2(READS);

  logic [ENTRIES-1:0][WENTRY_W-1:0] entry_pointer;

  // Entries freed this cycle
  logic [READS-1:0] read_freed;
  logic [WRITES-1:0] write_freed;

  always_comb begin
    for (int i = 0; i < READS; i++) begin
      read_freed[i] = free_valid & ~free_write & (free_entry == 6'(i));
    end
    for (int i = 0; i < WRITES; i++) begin
      write_freed[i] = free_valid & free_write & (free_entry == 6'(i));
    end
  end

  // Compare register (E3)
  logic                    compare_valid;
  logic                    compare_write;
  logic [5:0]              compare_entry;
  logic [BANK_W-1:0]       compare_bank;
  logic [ROW_W-1:0]        compare_row;
  logic [COL_W-1:0]        compare_column;
  logic                    compare_row_hit;
  logic                    compare_bank_open;
  logic                    compare_pointer_valid;
  logic [WENTRY_W-1:0]     compare_pointer;
  logic [READS-1:0]        compare_read_match;
  logic [WRITES-1:0]       compare_write_match;
  tag_t                    compare_tag;

  // Same-line compare of the request
  logic [BANK_W-1:0] request_bank;
  logic [READS-1:0] request_read_match;
  logic [WRITES-1:0] request_write_match;
  logic [WRITES-1:0] request_latest;
  logic request_pointer_valid;
  logic [WENTRY_W-1:0] request_pointer;
  logic request_bank_open;
  logic request_row_hit;
  logic [5:0] request_entry;
  logic [5:0] read_choice;
  logic [WRITES-1:0] write_latest;
  logic allocate_same_line;

  assign request_bank = {req.rank, req.bank_group, req.bank};
  assign allocate_same_line = compare_valid & (compare_bank == request_bank) & (compare_row == req.row) & (compare_column == req.column);

  always_comb begin
    for (int j = 0; j < READS; j++) begin
      request_read_match[j] = entry_valid[j] & ~read_freed[j] & (entry_bank[j] == request_bank) & (entry_row[j] == req.row) & (entry_column[j] == req.column);
    end
    for (int j = 0; j < WRITES; j++) begin
      request_write_match[j] = entry_valid[READS + j] & ~write_freed[j] & (entry_bank[READS + j] == request_bank) & (entry_row[READS + j] == req.row) & (entry_column[READS + j] == req.column);
    end
    request_latest = request_write_match & write_latest;

    // Request in allocate, not yet in the pool
    if (allocate_same_line & ~compare_write) begin
      request_read_match[READ_W'(compare_entry)] = 1'b1;
    end
    if (allocate_same_line & compare_write) begin
      request_write_match[WENTRY_W'(compare_entry)] = 1'b1;
    end
  end

  // Latest older write to the line. A same-line write in allocate is younger than any in the pool.
  always_comb begin
    request_pointer = '0;
    for (int j = 0; j < WRITES; j++) begin
      if (request_latest[j]) begin
        request_pointer = request_pointer | WENTRY_W'(j);
      end
    end
    request_pointer_valid = request_latest != '0;
    if (allocate_same_line & compare_write) begin
      request_pointer = WENTRY_W'(compare_entry);
      request_pointer_valid = 1'b1;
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
      if (~entry_valid[i] & ~(compare_valid & ~compare_write & (compare_entry == 6'(i)))) begin
        read_choice = 6'(i);
      end
    end
  end

  assign request_entry = req.write ? 6'(req.write_entry) : read_choice;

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
    compare_pointer_valid <= request_pointer_valid;
    compare_pointer <= request_pointer;
    compare_read_match <= request_read_match;
    compare_write_match <= request_write_match;
    compare_tag.write <= req.write;
    compare_tag.error <= 1'b0;
    compare_tag.critical_half <= req.critical_half;
    compare_tag.id <= req.id;
    compare_tag.source <= req.source;
    compare_tag.qos <= req.qos;
  end

  // Allocate (E4). A RD or WR in the issue register also clears its bit here.
  logic [ENTRIES-1:0] allocate_here;
  logic allocate_open;
  logic allocate_hit;
  logic allocate_pointer_valid;
  logic [READS-1:0] allocate_read_mask;
  logic [WRITES-1:0] allocate_write_match;

  always_comb begin
    for (int i = 0; i < READS; i++) begin
      allocate_here[i] = compare_valid & ~compare_write & (compare_entry == 6'(i));
    end
    for (int i = 0; i < WRITES; i++) begin
      allocate_here[READS + i] = compare_valid & compare_write & (compare_entry == 6'(i));
    end
  end

  assign allocate_pointer_valid = compare_pointer_valid & ~(free_valid & free_write & (free_entry == 6'(compare_pointer)));
  assign allocate_read_mask = compare_read_match & ~read_freed;
  assign allocate_write_match = compare_write_match & ~write_freed;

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
    logic [WENTRY_W-1:0] pointer;

    always_ff @(posedge gated_clk) begin
      bank <= compare_bank;
      row <= compare_row;
      column <= compare_column;
      pointer <= compare_pointer;
    end

    assign entry_bank[i] = bank;
    assign entry_row[i] = row;
    assign entry_column[i] = column;
    assign entry_pointer[i] = pointer;
  end

  // Valid, row hit and age
  logic [ENTRIES-1:0] entry_rank;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [BANK_W-1:0] bank;
      bank = entry_bank[i];
      entry_rank[i] = bank[BANK_W-1];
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
          if ((i < READS) ? read_freed[i % READS] : write_freed[(i - READS) % WRITES]) begin
            entry_valid[i] <= 1'b0;
          end
          if (broadcast_act & (broadcast_bank == entry_bank[i])) begin
            entry_row_hit[i] <= broadcast_row == entry_row[i];
            entry_bank_open[i] <= 1'b1;
          end else if ((broadcast_pre & (broadcast_bank == entry_bank[i])) | (broadcast_pre_all & (broadcast_bank[BANK_W-1] == entry_rank[i]))) begin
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

  // Hazards. A pointer is dropped when its write issues.
  logic [ENTRIES-1:0] pointer_valid;
  logic [ENTRIES-1:0] pointer_valid_next;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate_here[i]) begin
        pointer_valid_next[i] = allocate_pointer_valid;
      end else begin
        pointer_valid_next[i] = pointer_valid[i] & ~(free_valid & free_write & (free_entry == 6'(entry_pointer[i])));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_valid <= '0;
    end else begin
      pointer_valid <= pointer_valid_next;
    end
  end

  // Reads that a write waits on. A new write counts the older reads of its line that no older
  // write counts already, since that older write is ahead of it anyway. Each counted read
  // remembers its write and takes one off that count when its RD issues.
  localparam int COUNT_W = $clog2(READS + 1);

  logic [READS-1:0] read_counted;
  logic [READS-1:0][WENTRY_W-1:0] read_counted_by;
  logic [READS-1:0] allocate_counts;
  logic [COUNT_W-1:0] allocate_count;
  logic [WRITES-1:0][COUNT_W-1:0] read_count;
  logic [WRITES-1:0][COUNT_W-1:0] read_count_next;
  logic issued_counted;
  logic [WENTRY_W-1:0] issued_counted_by;
  logic [WRITES-1:0] write_clear;

  assign allocate_counts = allocate_read_mask & ~read_counted & {READS{compare_valid & compare_write}};

  always_comb begin
    allocate_count = '0;
    for (int i = 0; i < READS; i++) begin
      allocate_count = allocate_count + COUNT_W'(allocate_counts[i]);
    end
    issued_counted = 1'b0;
    issued_counted_by = '0;
    for (int i = 0; i < READS; i++) begin
      issued_counted = issued_counted | (read_freed[i] & read_counted[i]);
      issued_counted_by = issued_counted_by | (read_counted_by[i] & {WENTRY_W{read_freed[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_counted <= '0;
    end else begin
      for (int i = 0; i < READS; i++) begin
        if (allocate_here[i] | read_freed[i]) begin
          read_counted[i] <= 1'b0;
        end else if (allocate_counts[i]) begin
          read_counted[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < READS; i++) begin
      if (allocate_counts[i]) begin
        read_counted_by[i] <= WENTRY_W'(compare_entry);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WRITES; i++) begin
      if (allocate_here[READS + i]) begin
        read_count_next[i] = allocate_count;
      end else if (issued_counted & (issued_counted_by == WENTRY_W'(i))) begin
        read_count_next[i] = read_count[i] - 1'b1;
      end else begin
        read_count_next[i] = read_count[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      write_clear <= '1;
    end else begin
      read_count <= read_count_next;
      for (int i = 0; i < WRITES; i++) begin
        write_clear[i] <= ~pointer_valid_next[READS + i] & (read_count_next[i] == '0);
      end
    end
  end

  // Latest write of its line, and writes that a read waits on
  always_ff @(posedge clk) begin
    if (rst) begin
      write_latest <= '0;
      write_waited_on <= '0;
    end else begin
      for (int i = 0; i < WRITES; i++) begin
        if (allocate_here[READS + i]) begin
          write_latest[i] <= 1'b1;
          write_waited_on[i] <= 1'b0;
        end else begin
          if (compare_valid & compare_write & compare_write_match[i]) begin
            write_latest[i] <= 1'b0;
          end
          if (compare_valid & ~compare_write & allocate_write_match[i]) begin
            write_waited_on[i] <= 1'b1;
          end
        end
      end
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
        end else if (write_freed[i]) begin
          data_present[i] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < READS; i++) begin
      entry_schedulable[i] = entry_valid[i] & ~read_freed[i] & ~pointer_valid[i];
    end
    for (int i = 0; i < WRITES; i++) begin
      entry_schedulable[READS + i] = entry_valid[READS + i] & ~write_freed[i] & write_clear[i] & data_present[i];
    end
  end

  // Age matrices, one per pool
  mcs_ch_age_matrix #(
    .DEPTH (READS)
  ) u_read_age (
    .clk      (clk),
    .allocate (allocate_here[READS-1:0]),
    .older    (read_older)
  );

  mcs_ch_age_matrix #(
    .DEPTH (WRITES)
  ) u_write_age (
    .clk      (clk),
    .allocate (allocate_here[ENTRIES-1:READS]),
    .older    (write_older)
  );

  // Write-entry free list
  logic [WRITES-1:0] write_free;
  logic [WRITES-1:0] write_free_next;

  always_comb begin
    write_free_next = write_free;
    if (write_entry_take) begin
      write_free_next[write_entry_next] = 1'b0;
    end
    write_free_next = write_free_next | write_freed;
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
      write_count <= write_count + 6'(compare_valid & compare_write) - 6'(free_valid & free_write);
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
    payload_write_entry <= compare_entry;
    payload_write_tag <= compare_tag;
  end

endmodule
