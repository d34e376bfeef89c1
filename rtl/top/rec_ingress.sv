// Record stream ingress with the presence bitmap and configuration of both record banks.
module rec_ingress #(
  parameter int NUM_USERS = 32
) (
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  rst_sync_n,
  input  logic [63:0]           rec_data,
  input  logic                  rec_valid,
  output logic                  rec_ready,
  input  logic [1:0]            bank_release,
  output logic [1:0]            bank_closed,
  output logic [1:0]            bank_write,
  output logic [7:0]            write_addr,
  output logic [63:0]           write_data,
  input  logic                  present_bank,
  input  logic [7:0]            present_addr,
  output logic                  present,
  input  logic                  table_bank,
  input  logic [3:0]            table_segment,
  output logic [31:0]           table_entries,
  output logic [1:0][7:0]       bank_mask,
  output logic [1:0][7:0]       bank_threshold
);

  localparam logic [2:0] TYPE_RECORD = 3'd1;
  localparam logic [2:0] TYPE_SEGMENT = 3'd2;
  localparam logic [2:0] TYPE_CONFIG = 3'd3;
  localparam logic [2:0] TYPE_MARKER = 3'd4;

  logic                   ready_q;
  logic                   accept;
  logic                   port_marker;
  logic                   packet_valid;
  logic [63:0]            packet;
  logic [2:0]             packet_type;
  logic                   user_in_range;
  logic                   is_record;
  logic                   is_segment;
  logic                   is_config;
  logic                   is_marker;
  logic                   fill_bank;
  logic [1:0]             closed_q;
  logic [1:0]             closed_next;
  logic                   other_free;
  logic                   open_event;
  logic                   ready_next;
  logic [1:0][255:0]      presence;
  logic [1:0][15:0][31:0] table_q;
  logic [1:0][7:0]        threshold_q;
  logic [1:0][7:0]        mask_q;

  // PORT REGISTER
  assign rec_ready = ready_q & rst_sync_n;
  assign accept = rec_valid & rec_ready;
  assign port_marker = accept & (rec_data[63:61] == TYPE_MARKER);

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      packet_valid <= 1'b0;
    else
      packet_valid <= accept;
  end

  always_ff @(posedge clk_core) begin
    if (accept)
      packet <= rec_data;
  end

  // DECODE
  assign packet_type = packet[63:61];
  assign user_in_range = {1'b0, packet[57:53]} < 6'(NUM_USERS);
  assign is_record = packet_valid & (packet_type == TYPE_RECORD) & user_in_range;
  assign is_segment = packet_valid & (packet_type == TYPE_SEGMENT);
  assign is_config = packet_valid & (packet_type == TYPE_CONFIG);
  assign is_marker = packet_valid & (packet_type == TYPE_MARKER);

  // RECORD WRITE
  assign bank_write[0] = is_record & ~fill_bank;
  assign bank_write[1] = is_record & fill_bank;
  assign write_addr = packet[60:53];
  assign write_data = packet;

  // BANK STATE
  // The other bank opens in the cycle the marker is taken when it is free, else when the
  // broadcaster releases it. While both banks are closed fill_bank names the newer one.
  assign other_free = ~closed_q[~fill_bank] | bank_release[~fill_bank];
  assign open_event = (is_marker & other_free) | (&closed_q & bank_release[~fill_bank]);

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      fill_bank <= 1'b0;
    else if (open_event)
      fill_bank <= ~fill_bank;
  end

  for (genvar b = 0; b < 2; b++) begin : gen_closed
    assign closed_next[b] = (closed_q[b] | (is_marker & (fill_bank == b))) & ~bank_release[b];

    always_ff @(posedge clk_core) begin
      if (!rst_n)
        closed_q[b] <= 1'b0;
      else
        closed_q[b] <= closed_next[b];
    end
  end

  assign bank_closed = closed_q;

  // READY
  // A marker on the port already counts, so that the next packet waits while no bank is open.
  assign ready_next = ~(&closed_next) & ~(|closed_next & port_marker);

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  // PRESENCE BITMAP
  // Bits are written in groups of one subband, so that each group shares an enable and a
  // clock gate. Opening a bank for filling clears it.
  for (genvar b = 0; b < 2; b++) begin : gen_presence
    logic clear;

    assign clear = !rst_n || (open_event && fill_bank != b);

    for (genvar g = 0; g < 8; g++) begin : gen_subband
      logic        write_here;
      logic [31:0] user_bit;

      assign write_here = bank_write[b] && write_addr[7:5] == g;
      assign user_bit = 32'd1 << write_addr[4:0];

      always_ff @(posedge clk_core) begin
        if (clear || write_here) begin
          if (clear)
            presence[b][32*g +: 32] <= '0;
          else
            presence[b][32*g +: 32] <= presence[b][32*g +: 32] | user_bit;
        end
      end
    end
  end

  assign present = present_bank ? presence[1][present_addr] : presence[0][present_addr];

  // CONFIGURATION
  // Only bank 0 takes reset values, because bank 1 is loaded from bank 0 when it first opens.
  // Reset is part of each enable, so that the word keeps its clock gate.
  for (genvar b = 0; b < 2; b++) begin : gen_config
    logic reset_values;
    logic load_copy;
    logic write_here;
    logic write_config;

    assign reset_values = (b == 0) && !rst_n;
    assign load_copy = open_event && (fill_bank != b);
    assign write_here = fill_bank == b;
    assign write_config = is_config && write_here;

    for (genvar s = 0; s < 16; s++) begin : gen_segment
      logic write_segment;

      assign write_segment = is_segment && write_here && packet[60:57] == s;

      always_ff @(posedge clk_core) begin
        if (reset_values || load_copy || write_segment) begin
          if (reset_values)
            table_q[b][s] <= '0;
          else if (load_copy)
            table_q[b][s] <= table_q[1 - b][s];
          else
            table_q[b][s] <= packet[31:0];
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (reset_values || load_copy || write_config) begin
        if (reset_values) begin
          threshold_q[b] <= 8'h00;
          mask_q[b] <= 8'hFF;
        end else if (load_copy) begin
          threshold_q[b] <= threshold_q[1 - b];
          mask_q[b] <= mask_q[1 - b];
        end else begin
          threshold_q[b] <= packet[7:0];
          mask_q[b] <= packet[15:8];
        end
      end
    end
  end

  assign table_entries = table_bank ? table_q[1][table_segment] : table_q[0][table_segment];
  assign bank_mask = mask_q;
  assign bank_threshold = threshold_q;

endmodule
