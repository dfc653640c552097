// Header builder

module twe_header_builder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  pair_grant,
    input  wire        pair_bank,
    input  wire [39:0] lane_rows,
    input  wire        write_last,
    input  wire        write_bank,
    output wire        tile_valid,
    input  wire        tile_ready,
    output wire        tile_bank,
    output wire [39:0] tile_rows,
    output wire [7:0]  tile_block_rows
);

    reg  [39:0] rows_a;
    reg  [39:0] rows_b;
    reg  [7:0]  block_a;
    reg  [7:0]  block_b;
    reg         finished_a;
    reg         finished_b;
    reg         next_bank;

    wire        accept;

    // Take a pair's sizes when its header row is granted
    always @(posedge clk) begin : p_rows
        integer j;
        for (j = 0; j < 4; j = j + 1) begin
            if (pair_grant[j] && !pair_bank) begin
                rows_a[10*j +: 10] <= lane_rows[10*j +: 10];
            end
            if (pair_grant[j] && pair_bank) begin
                rows_b[10*j +: 10] <= lane_rows[10*j +: 10];
            end
        end
    end

    // Block size, 4 header rows and the sub-blocks
    always @(posedge clk) begin : p_block
        integer k;
        reg [7:0] sum_a;
        reg [7:0] sum_b;
        sum_a = 8'd4;
        sum_b = 8'd4;
        for (k = 0; k < 8; k = k + 1) begin
            sum_a = sum_a + {3'd0, rows_a[5*k +: 5]};
            sum_b = sum_b + {3'd0, rows_b[5*k +: 5]};
        end
        block_a <= sum_a;
        block_b <= sum_b;
    end

    // Finished tiles, offered A, B, A, B
    assign accept = tile_valid && tile_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            finished_a <= 1'b0;
            finished_b <= 1'b0;
            next_bank <= 1'b0;
        end else begin
            finished_a <= (finished_a && !(accept && !next_bank)) || (write_last && !write_bank);
            finished_b <= (finished_b && !(accept && next_bank)) || (write_last && write_bank);
            next_bank <= next_bank ^ accept;
        end
    end

    // A bank's sizes change when the next tile's first pair is granted into it, which can happen
    // while the writer still reads that bank. The writer keeps the sizes from the accepting edge.
    assign tile_valid = next_bank ? finished_b : finished_a;
    assign tile_bank = next_bank;
    assign tile_rows = next_bank ? rows_b : rows_a;
    assign tile_block_rows = next_bank ? block_b : block_a;

endmodule
