module ifc_egress (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic [9:0]  free_beats,
  output logic [63:0] egress_tdata,
  output logic [7:0]  egress_tkeep,
  output logic        egress_tlast,
  output logic        egress_tvalid,
  input  logic        egress_tready,
  output logic        busy
);

  localparam int DEPTH = 512;
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  // beats written, beats taken into the output register, and beats read ahead from the memory
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] commit_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] free_count;

  // memory reads
  logic                    rewind;
  logic                    stalled;
  logic                    taken;
  logic                    read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    fetch2_valid;
  logic                    fetch3_valid;
  logic [31:0]             low_data;
  logic [31:0]             high_data;

  // output register and packet framing
  logic        reset_beat;
  logic        keep_low;
  logic        keep_high;
  logic        packet_start;
  logic        packet_odd;
  logic [14:0] beats_left;

  ifc_sram_2p #(
    .WORDS(DEPTH),
    .BITS(32)
  ) u_e0 (
    .clk(clk),
    .a_enable(write),
    .a_write(1'b1),
    .a_address(write_pointer[ADDRESS_BITS-1:0]),
    .a_write_data(write_data[31:0]),
    .a_read_data(),
    .b_enable(read_enable),
    .b_write(1'b0),
    .b_address(read_address),
    .b_write_data('0),
    .b_read_data(low_data)
  );

  ifc_sram_2p #(
    .WORDS(DEPTH),
    .BITS(32)
  ) u_e1 (
    .clk(clk),
    .a_enable(write),
    .a_write(1'b1),
    .a_address(write_pointer[ADDRESS_BITS-1:0]),
    .a_write_data(write_data[63:32]),
    .a_read_data(),
    .b_enable(read_enable),
    .b_write(1'b0),
    .b_address(read_address),
    .b_write_data('0),
    .b_read_data(high_data)
  );

  // a fetched beat that the output register cannot take is dropped and read again
  // the memory keeps every beat until the output register takes it, so three beats in flight need no skid
  // buffer. the pointers follow the sink's ready a cycle later to keep egress_tready off their adders, and
  // a stall costs four cycles of refill.
  logic output_free;
  logic take;
  logic drop;
  logic beat_available;
  logic fetch;

  assign output_free = !egress_tvalid || egress_tready;
  assign take = fetch3_valid && output_free && !reset_beat;
  assign drop = fetch3_valid && !take;
  assign beat_available = read_pointer != write_pointer || write;
  assign fetch = beat_available && !rewind && !stalled;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      read_pointer <= '0;
      free_count <= POINTER_BITS'(DEPTH);
      rewind <= 1'b0;
      stalled <= 1'b0;
      taken <= 1'b0;
      read_enable <= 1'b0;
      fetch2_valid <= 1'b0;
      fetch3_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (taken) begin
        commit_pointer <= commit_pointer + 1'b1;
      end
      if (write && !taken) begin
        free_count <= free_count - 1'b1;
      end else if (taken && !write) begin
        free_count <= free_count + 1'b1;
      end
      if (rewind) begin
        read_pointer <= commit_pointer;
      end else if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
      end
      rewind <= drop;
      stalled <= !output_free;
      taken <= take;
      read_enable <= fetch && !drop;
      fetch2_valid <= read_enable && !drop;
      fetch3_valid <= fetch2_valid && !drop;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_pointer[ADDRESS_BITS-1:0];
  end

  // packet boundaries from the header's size in words
  logic [15:0] header_size;
  logic        last_beat;

  assign header_size = low_data[15:0];
  assign last_beat = packet_start ? header_size <= 16'd2 : beats_left == 15'd1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      packet_start <= 1'b1;
      packet_odd <= 1'b0;
      beats_left <= '0;
    end else if (take) begin
      packet_start <= last_beat;
      if (packet_start) begin
        packet_odd <= header_size[0];
        beats_left <= 15'((header_size - 16'd1) >> 1);
      end else begin
        beats_left <= beats_left - 15'd1;
      end
    end
  end

  // output register, which starts with the beat that ends a packet cut by the reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_beat <= 1'b1;
      egress_tvalid <= 1'b0;
      egress_tlast <= 1'b1;
      egress_tdata <= '0;
      keep_low <= 1'b0;
      keep_high <= 1'b0;
    end else if (reset_beat) begin
      reset_beat <= 1'b0;
      egress_tvalid <= 1'b1;
    end else if (take) begin
      egress_tvalid <= 1'b1;
      egress_tlast <= last_beat;
      egress_tdata <= {high_data, low_data};
      keep_low <= 1'b1;
      keep_high <= !(last_beat && (packet_start ? header_size[0] : packet_odd));
    end else if (egress_tready) begin
      egress_tvalid <= 1'b0;
    end
  end

  assign egress_tkeep = {{4{keep_high}}, {4{keep_low}}};

  // free space, which gains a beat the cycle after the output register takes it
  assign free_beats = free_count;

  assign busy = reset_beat || egress_tvalid || write_pointer != commit_pointer;

endmodule
