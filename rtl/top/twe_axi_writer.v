// AXI write master

module twe_axi_writer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_reset_n,
    input  wire         scan_en,
    input  wire         tile_valid,
    output wire         tile_ready,
    input  wire         tile_bank,
    input  wire [39:0]  tile_rows,
    input  wire [7:0]   tile_block_rows,
    input  wire         command_valid,
    input  wire [33:0]  command_address,
    output wire         tile_start,
    output wire         read,
    output wire         read_bank,
    output wire [7:0]   read_row,
    input  wire         read_accept,
    input  wire [511:0] read_data,
    output reg          read_region_done,
    output reg          read_region_bank,
    output reg  [3:0]   read_region_index,
    output reg  [7:0]   read_left_a,
    output reg  [7:0]   read_left_b,
    input  wire [3:0]   awcache,
    input  wire [2:0]   awprot,
    input  wire [3:0]   awqos,
    output wire         response_valid,
    output wire         response_error,
    output wire         response_tile_last,
    output wire         axi_awvalid,
    input  wire         axi_awready,
    output wire [3:0]   axi_awid,
    output wire [39:0]  axi_awaddr,
    output wire [7:0]   axi_awlen,
    output wire [2:0]   axi_awsize,
    output wire [1:0]   axi_awburst,
    output wire         axi_awlock,
    output wire [3:0]   axi_awcache,
    output wire [2:0]   axi_awprot,
    output wire [3:0]   axi_awqos,
    output wire         axi_wvalid,
    input  wire         axi_wready,
    output wire [511:0] axi_wdata,
    output wire [63:0]  axi_wstrb,
    output wire         axi_wlast,
    input  wire         axi_bvalid,
    output wire         axi_bready,
    input  wire         axi_bresp_error
);

    // Tile being read
    reg        reading;
    reg        current_bank;
    reg [7:0]  current_row;
    reg [3:0]  region;
    reg [4:0]  region_left;
    reg [39:0] lane_sizes;
    reg [5:0]  row_offset;
    reg [3:0]  burst_beat;

    // Rows on their way to W
    reg         arrive;
    reg         arrive_first;
    reg         arrive_last;
    reg [1:0]   rows_held;
    reg [1:0]   buffer_count;
    reg [1:0]   fill_pointer;
    reg [1:0]   drain_pointer;
    reg [4:0]   address_credit;
    reg         w_valid;
    reg [511:0] w_data;
    reg         w_last;

    // Burst splitter and AW
    reg [33:0] burst_address;
    reg [7:0]  burst_rows;
    reg [4:0]  outstanding;
    reg        skid_valid;
    reg [48:0] skid_burst;
    reg        aw_valid;
    reg [33:0] aw_address;
    reg [3:0]  aw_length;
    reg [3:0]  aw_cache;
    reg [2:0]  aw_prot;
    reg [3:0]  aw_qos;

    // Responses
    reg        b_valid;
    reg        b_error;
    reg [15:0] tile_last_flags;
    reg [3:0]  flag_push_pointer;
    reg [3:0]  flag_pop_pointer;

    // Take a tile when the last one is read and its bursts are split
    // The first read goes out in the cycle the tile is taken, since the drain raises tile_valid right
    // after its last write and a stream of tiles leaves no spare cycle.
    assign tile_ready = command_valid && !reading && burst_rows == 8'd0;
    assign tile_start = tile_valid && tile_ready;

    // Read position, from the tile being taken or the tile being read
    wire [7:0]  view_row = reading ? current_row : 8'd0;
    wire        view_bank = reading ? current_bank : tile_bank;
    wire [3:0]  view_region = reading ? region : 4'd0;
    wire [4:0]  view_region_left = reading ? region_left : 5'd4;
    wire [39:0] view_sizes = reading ? lane_sizes : tile_rows;
    wire [5:0]  view_offset = reading ? row_offset : command_address[5:0];
    wire [3:0]  view_beat = reading ? burst_beat : 4'd0;

    wire region_end = view_region_left == 5'd1;
    wire tile_end = view_region == 4'd8 && region_end;
    wire burst_end = view_beat == 4'd15 || view_offset == 6'd63 || tile_end;

    // Read while the buffer has room for the row
    assign read = (reading || tile_start) && rows_held != 2'd3;
    assign read_bank = view_bank;
    assign read_row = view_row;

    wire accepted = read && read_accept;

    // Step through the regions
    always @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
        end else if (tile_start) begin
            reading <= 1'b1;
        end else if (accepted && tile_end) begin
            reading <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (accepted) begin
            current_bank <= view_bank;
            row_offset <= view_offset + 6'd1;
            burst_beat <= burst_end ? 4'd0 : view_beat + 4'd1;
            if (region_end) begin
                // Region 1 + k is lane k's, from row 4 + 16k
                region <= view_region + 4'd1;
                current_row <= {1'b0, view_region[2:0], 4'd4};
                region_left <= view_sizes[4:0];
                lane_sizes <= {5'd0, view_sizes[39:5]};
            end else begin
                region <= view_region;
                current_row <= view_row + 8'd1;
                region_left <= view_region_left - 5'd1;
                lane_sizes <= view_sizes;
            end
        end else if (tile_start) begin
            current_bank <= view_bank;
            row_offset <= view_offset;
            burst_beat <= view_beat;
            region <= view_region;
            current_row <= view_row;
            region_left <= view_region_left;
            lane_sizes <= view_sizes;
        end
    end

    // Report read progress
    always @(posedge clk) begin
        if (!rst_n) begin
            read_region_done <= 1'b0;
        end else begin
            read_region_done <= accepted && region_end;
        end
    end

    always @(posedge clk) begin
        if (accepted && region_end) begin
            read_region_bank <= view_bank;
            read_region_index <= view_region;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_left_a <= 8'd0;
        end else if (tile_start && !tile_bank) begin
            read_left_a <= tile_block_rows - {7'd0, accepted};
        end else if (accepted && !view_bank) begin
            read_left_a <= read_left_a - 8'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_left_b <= 8'd0;
        end else if (tile_start && tile_bank) begin
            read_left_b <= tile_block_rows - {7'd0, accepted};
        end else if (accepted && view_bank) begin
            read_left_b <= read_left_b - 8'd1;
        end
    end

    // Tag the row on its way out of the SRAM
    always @(posedge clk) begin
        if (!rst_n) begin
            arrive <= 1'b0;
        end else begin
            arrive <= accepted;
        end
    end

    always @(posedge clk) begin
        if (accepted) begin
            arrive_first <= view_beat == 4'd0;
            arrive_last <= burst_end;
        end
    end

    // Store arriving rows in three gated entries
    // Three rows cover the SRAM read and the buffer write before a pop frees the credit, so W can take one
    // row every cycle while axi_wready steers only the pop.
    wire [1535:0] entries;
    wire [2:0]    entry_write;
    wire [511:0]  head;

    genvar index;
    generate
        for (index = 0; index < 3; index = index + 1) begin : g_entry
            reg  [511:0] word;
            wire         entry_clk;

            assign entry_write[index] = arrive && fill_pointer == index;

            twe_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write[index] || !rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= read_data;
            end

            assign entries[512*index+511:512*index] = word;
        end
    endgenerate

    assign head = drain_pointer == 2'd0 ? entries[511:0] : drain_pointer == 2'd1 ? entries[1023:512] : entries[1535:1024];

    // Keep the burst marks apart from the rows
    // The marks have their own copy of the read pointer, so that the pop and the W clock gate enable do
    // not wait for the wide row select.
    reg [2:0] entry_first;
    reg [2:0] entry_last;
    reg [1:0] mark_pointer;

    always @(posedge clk) begin
        if (entry_write[0]) begin
            entry_first[0] <= arrive_first;
            entry_last[0] <= arrive_last;
        end
        if (entry_write[1]) begin
            entry_first[1] <= arrive_first;
            entry_last[1] <= arrive_last;
        end
        if (entry_write[2]) begin
            entry_first[2] <= arrive_first;
            entry_last[2] <= arrive_last;
        end
    end

    wire head_first = entry_first[mark_pointer];
    wire head_last = entry_last[mark_pointer];
    wire head_ready = buffer_count != 2'd0 && (!head_first || address_credit != 5'd0);

    // Pop into the W register
    wire w_load = !w_valid || axi_wready;
    wire pop = w_load && head_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
        end else if (w_load) begin
            w_valid <= head_ready;
        end
    end

    wire w_clk;

    twe_clock_gate u_w_gate (
        .clk         (clk),
        .enable      (pop || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (w_clk)
    );

    always @(posedge w_clk) begin
        w_data <= head;
        w_last <= head_last;
    end

    // Move the buffer counts and pointers
    // The late inputs axi_wready and axi_awready only select between counts formed ahead of them.
    wire [1:0] rows_kept = rows_held + {1'b0, accepted};
    wire [1:0] rows_popped = rows_held - {1'b0, !accepted};
    wire [1:0] count_kept = buffer_count + {1'b0, arrive};
    wire [1:0] count_popped = buffer_count - {1'b0, !arrive};

    always @(posedge clk) begin
        if (!rst_n) begin
            rows_held <= 2'd0;
            buffer_count <= 2'd0;
            fill_pointer <= 2'd0;
            drain_pointer <= 2'd0;
            mark_pointer <= 2'd0;
        end else begin
            rows_held <= pop ? rows_popped : rows_kept;
            buffer_count <= pop ? count_popped : count_kept;
            if (arrive) begin
                fill_pointer <= fill_pointer == 2'd2 ? 2'd0 : fill_pointer + 2'd1;
            end
            if (pop) begin
                drain_pointer <= drain_pointer == 2'd2 ? 2'd0 : drain_pointer + 2'd1;
                mark_pointer <= mark_pointer == 2'd2 ? 2'd0 : mark_pointer + 2'd1;
            end
        end
    end

    // Count accepted AWs not yet started on W
    wire       aw_handshake = aw_valid && axi_awready;
    wire       first_pop = pop && head_first;
    wire [4:0] credit_up = address_credit + 5'd1;
    wire [4:0] credit_down = address_credit - 5'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            address_credit <= 5'd0;
        end else if (aw_handshake && !first_pop) begin
            address_credit <= credit_up;
        end else if (first_pop && !aw_handshake) begin
            address_credit <= credit_down;
        end
    end

    // Split the block into bursts
    // A block has at least 36 rows, so the first burst of a tile is known from its address and goes to
    // the AW register in the cycle the tile is taken, one cycle ahead of its first row.
    wire        splitting = burst_rows != 8'd0;
    wire [33:0] source_address = splitting ? burst_address : command_address;
    wire [7:0]  source_rows = splitting ? burst_rows : tile_block_rows;
    wire [6:0]  boundary_rows = 7'd64 - {1'b0, source_address[5:0]};
    wire [4:0]  capped_rows = source_rows > 8'd16 ? 5'd16 : source_rows[4:0];
    wire        to_boundary = boundary_rows <= {2'd0, capped_rows};
    wire [4:0]  burst_length = to_boundary ? boundary_rows[4:0] : capped_rows;
    wire        burst_tile_last = {3'd0, burst_length} == source_rows;
    wire        burst_ready = (splitting || tile_start) && outstanding != 5'd16;
    wire        burst_issue = burst_ready && !skid_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            burst_rows <= 8'd0;
        end else if (burst_issue) begin
            burst_rows <= source_rows - {3'd0, burst_length};
        end else if (tile_start) begin
            burst_rows <= tile_block_rows;
        end
    end

    // Step to the next page when the burst ends on the boundary, else add the length within the page
    // Both sources get their own page increment, so that the carry chain does not wait for the source select.
    wire [27:0] burst_next_page = burst_address[33:6] + 28'd1;
    wire [27:0] command_next_page = command_address[33:6] + 28'd1;
    wire [27:0] next_page = splitting ? burst_next_page : command_next_page;
    wire [5:0]  next_offset = source_address[5:0] + {1'b0, burst_length};

    always @(posedge clk) begin
        if (burst_issue && to_boundary) begin
            burst_address <= {next_page, 6'd0};
        end else if (burst_issue) begin
            burst_address <= {source_address[33:6], next_offset};
        end else if (tile_start) begin
            burst_address <= command_address;
        end
    end

    // Load the AW register, or the skid register while AW is held
    // The splitter issues on registered state alone, and axi_awready only chooses between holding the
    // AW register and loading the burst prepared for it, the one in the skid register first.
    wire [48:0] new_burst = {awqos, awprot, awcache, burst_length[3:0] - 4'd1, source_address};
    wire [48:0] aw_next = skid_valid ? skid_burst : new_burst;
    wire        aw_load = !aw_valid || axi_awready;

    always @(posedge clk) begin
        if (!rst_n) begin
            aw_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            aw_valid <= aw_load ? skid_valid || burst_issue : aw_valid;
            skid_valid <= aw_load ? 1'b0 : skid_valid || burst_issue;
        end
    end

    always @(posedge clk) begin
        if (burst_issue) begin
            skid_burst <= new_burst;
        end
    end

    always @(posedge clk) begin
        if (aw_load) begin
            {aw_qos, aw_prot, aw_cache, aw_length, aw_address} <= aw_next;
        end
    end

    // Keep the bursts in flight
    wire [4:0] outstanding_kept = outstanding - {4'd0, b_valid};
    wire [4:0] outstanding_issued = outstanding + {4'd0, !b_valid};

    always @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= 5'd0;
        end else begin
            outstanding <= burst_issue ? outstanding_issued : outstanding_kept;
        end
    end

    always @(posedge clk) begin
        if (burst_issue) begin
            tile_last_flags[flag_push_pointer] <= burst_tile_last;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flag_push_pointer <= 4'd0;
            flag_pop_pointer <= 4'd0;
        end else begin
            if (burst_issue) begin
                flag_push_pointer <= flag_push_pointer + 4'd1;
            end
            if (b_valid) begin
                flag_pop_pointer <= flag_pop_pointer + 4'd1;
            end
        end
    end

    // Register the write response
    always @(posedge clk) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= axi_bvalid;
        end
    end

    always @(posedge clk) begin
        b_error <= axi_bresp_error;
    end

    assign response_valid = b_valid;
    assign response_error = b_error;
    assign response_tile_last = tile_last_flags[flag_pop_pointer];

    // Drive the AXI ports
    // The valids and ready fall with the reset at once, through a reset copy that drives nothing else.
    assign axi_awvalid = aw_valid && port_reset_n;
    assign axi_awid = 4'd0;
    assign axi_awaddr = {aw_address, 6'd0};
    assign axi_awlen = {4'd0, aw_length};
    assign axi_awsize = 3'd6;
    assign axi_awburst = 2'd1;
    assign axi_awlock = 1'b0;
    assign axi_awcache = aw_cache;
    assign axi_awprot = aw_prot;
    assign axi_awqos = aw_qos;
    assign axi_wvalid = w_valid && port_reset_n;
    assign axi_wdata = w_data;
    assign axi_wstrb = {64{1'b1}};
    assign axi_wlast = w_last;
    assign axi_bready = port_reset_n;

endmodule
