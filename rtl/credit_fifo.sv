module credit_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clock,
  input  logic             read_reset,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  // sixteen entries, pointers one bit wider, exchanged between the domains in Gray code
  logic [WIDTH-1:0] storage [16];

  // write side
  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray_synced;
  logic       full;
  logic       write_accept;

  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write_accept = write_valid && !full;
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge write_clock)
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end

  always_ff @(posedge write_clock)
    if (write_accept)
      storage[write_binary[3:0]] <= write_data;

  // read side
  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] read_gray;
  logic [4:0] write_gray_synced;
  logic       read_accept;

  assign read_valid = read_gray != write_gray_synced;
  assign read_accept = read_pop && read_valid;
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge read_clock)
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end

  // the entry is read in the core domain only after its write pointer has passed the
  // synchronizer, so it has been stable for two core cycles
  assign read_data = storage[read_binary[3:0]];

  // pointer synchronizers
  sync_2ff #(.WIDTH(5)) u_read_pointer_sync (
    .clock    (write_clock),
    .reset    (write_reset),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  sync_2ff #(.WIDTH(5)) u_write_pointer_sync (
    .clock    (read_clock),
    .reset    (read_reset),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // credits arrive no faster than the core side drains them
  assert property (@(posedge write_clock) disable iff (write_reset) !(write_valid && full));

endmodule
