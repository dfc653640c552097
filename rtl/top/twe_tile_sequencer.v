// Tile sequencer

module twe_tile_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_reset_n,
    input  wire        tb_flush_valid,
    output wire        tb_flush_ready,
    input  wire [39:6] tb_flush_addr,
    output reg         tb_done_valid,
    output reg  [7:0]  tb_done_rows,
    output reg         tb_done_error,
    output wire        command_valid,
    output wire [33:0] command_address,
    input  wire        tile_start,
    input  wire [7:0]  tile_block_rows,
    input  wire        response_valid,
    input  wire        response_error,
    input  wire        response_tile_last,
    output wire        busy,
    output reg         write_error,
    output reg  [33:0] error_address,
    output reg  [31:0] tile_count,
    output reg  [31:0] row_count,
    output reg  [31:0] error_count,
    input  wire        clear_error
);

    // Commands waiting for their tile
    // The queue shifts towards entry 0, so that the next command's address comes straight from a register.
    reg [33:0] command_entry [0:3];
    reg [2:0]  queued;
    reg        flush_ready;

    // Tiles in flight
    // Eight entries never fill, because the splitter finishes a tile's bursts before it takes the next
    // tile, every block needs at least three bursts, and at most 16 bursts are outstanding.
    reg [33:0] tile_address [0:7];
    reg [7:0]  tile_rows [0:7];
    reg [2:0]  tile_write;
    reg [2:0]  tile_read;
    reg [2:0]  in_flight;
    reg        error_pending;

    wire push = tb_flush_valid && flush_ready;
    wire done = response_valid && response_tile_last;

    // Queue a command behind the waiting ones
    wire [2:0] write_slot = queued - {2'd0, tile_start};

    always @(posedge clk) begin : p_queue
        integer slot;
        for (slot = 0; slot < 3; slot = slot + 1) begin
            if (push && write_slot == slot[2:0]) begin
                command_entry[slot] <= tb_flush_addr;
            end else if (tile_start) begin
                command_entry[slot] <= command_entry[slot + 1];
            end
        end
        if (push && write_slot == 3'd3) begin
            command_entry[3] <= tb_flush_addr;
        end
    end

    wire [2:0] queued_next = queued + {2'd0, push} - {2'd0, tile_start};

    always @(posedge clk) begin
        if (!rst_n) begin
            queued <= 3'd0;
            flush_ready <= 1'b0;
        end else begin
            queued <= queued_next;
            flush_ready <= queued_next != 3'd4;
        end
    end

    assign tb_flush_ready = flush_ready && port_reset_n;
    assign command_valid = queued != 3'd0;
    assign command_address = command_entry[0];

    // Move the command to the tiles in flight
    always @(posedge clk) begin
        if (tile_start) begin
            tile_address[tile_write] <= command_address;
            tile_rows[tile_write] <= tile_block_rows;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_write <= 3'd0;
            tile_read <= 3'd0;
            in_flight <= 3'd0;
        end else begin
            tile_write <= tile_write + {2'd0, tile_start};
            tile_read <= tile_read + {2'd0, done};
            in_flight <= in_flight + {2'd0, tile_start} - {2'd0, done};
        end
    end

    assign busy = queued != 3'd0 || in_flight != 3'd0;

    // Collect the tile's responses
    wire       tile_error = error_pending || response_error;
    wire [7:0] done_rows = tile_rows[tile_read];

    always @(posedge clk) begin
        if (!rst_n) begin
            error_pending <= 1'b0;
        end else if (response_valid) begin
            error_pending <= tile_error && !response_tile_last;
        end
    end

    // Report the finished tile
    always @(posedge clk) begin
        if (!rst_n) begin
            tb_done_valid <= 1'b0;
        end else begin
            tb_done_valid <= done;
        end
    end

    always @(posedge clk) begin
        if (done) begin
            tb_done_rows <= done_rows;
            tb_done_error <= tile_error;
        end
    end

    // Count finished tiles, rows and errors
    always @(posedge clk) begin
        if (!rst_n) begin
            tile_count <= 32'd0;
            row_count <= 32'd0;
            error_count <= 32'd0;
        end else if (done) begin
            tile_count <= tile_count + 32'd1;
            row_count <= row_count + {24'd0, done_rows};
            error_count <= error_count + {31'd0, tile_error};
        end
    end

    // Keep the first failing tile
    // A failing tile that finishes in the cycle of a clear sets the bit again, so its error is not lost.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_error <= 1'b0;
            error_address <= 34'd0;
        end else if (done && tile_error && (!write_error || clear_error)) begin
            write_error <= 1'b1;
            error_address <= tile_address[tile_read];
        end else if (clear_error) begin
            write_error <= 1'b0;
            error_address <= 34'd0;
        end
    end

endmodule
