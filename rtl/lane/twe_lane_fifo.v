// Lane word FIFO

module twe_lane_fifo #(
    parameter DEPTH = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         write_valid,
    input  wire [511:0] write_data,
    input  wire         load_ready,
    output wire         load_valid,
    output reg  [511:0] load_data
);

    localparam POINTER_WIDTH = (DEPTH > 2) ? 2 : 1;
    localparam integer LAST_INDEX = DEPTH - 1;
    localparam [POINTER_WIDTH-1:0] LAST_ENTRY = LAST_INDEX[POINTER_WIDTH-1:0];

    reg  [POINTER_WIDTH-1:0] write_pointer;
    reg  [POINTER_WIDTH-1:0] read_pointer;
    reg  [1:0]               count;

    wire [512*DEPTH-1:0]     entries;
    wire                     empty;
    wire                     push;
    wire                     pop;

    // Pass a word straight on when the FIFO is empty and the output registers take it
    assign empty = (count == 2'd0);
    assign push = write_valid & ~(empty & load_ready);
    assign pop = load_ready & ~empty;
    assign load_valid = write_valid | ~empty;

    // Gate each entry by its write
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            localparam [POINTER_WIDTH-1:0] INDEX = index;

            reg  [511:0] entry;
            wire         entry_clk;

            twe_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      ((push & (write_pointer == INDEX)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= write_data;
            end

            assign entries[512*index +: 512] = entry;
        end
    endgenerate

    // Select the oldest word
    integer select;
    always @(*) begin
        load_data = write_data;
        for (select = 0; select < DEPTH; select = select + 1) begin
            if (!empty && read_pointer == select[POINTER_WIDTH-1:0]) begin
                load_data = entries[512*select +: 512];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
            read_pointer <= {POINTER_WIDTH{1'b0}};
            count <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
            end
            if (push & ~pop) begin
                count <= count + 2'd1;
            end else if (pop & ~push) begin
                count <= count - 2'd1;
            end
        end
    end

endmodule
