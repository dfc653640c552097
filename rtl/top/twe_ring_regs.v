// Ring registers

module twe_ring_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_reset_n,
    input  wire        node_clk_running,
    input  wire        request,
    input  wire        request_write,
    input  wire [7:0]  request_address,
    input  wire [31:0] request_data,
    output reg         acknowledge,
    output reg         answer_error,
    output reg  [31:0] answer_data,
    output wire [3:0]  awcache,
    output wire [2:0]  awprot,
    output wire [3:0]  awqos,
    input  wire        busy,
    input  wire        write_error,
    input  wire [33:0] error_address,
    input  wire [31:0] tile_count,
    input  wire [31:0] row_count,
    input  wire [31:0] error_count,
    output wire        clear_error
);

    localparam [31:0] ID_VALUE = 32'h54574501;

    reg        armed;
    reg        taken;
    reg        held_write;
    reg [7:0]  held_address;
    reg [31:0] held_data;
    reg [10:0] control;
    reg [31:0] read_value;

    wire request_sync;
    wire ring_running;
    wire node_running;
    reg  reset_unseen;

    // Synchronize the request and the reset states
    twe_sync #(
        .WIDTH(3)
    ) u_sync (
        .clk      (clk),
        .data_in  ({request, ring_reset_n, node_clk_running}),
        .data_out ({request_sync, ring_running, node_running})
    );

    // Wait until the node has seen the clk reset
    // The node learns of a clk reset a few ring_clk cycles late and answers the request it raised meanwhile
    // with an error, so requests are held off until the node has seen the reset and its end.
    always @(posedge clk) begin
        if (!rst_n) begin
            reset_unseen <= 1'b1;
        end else if (!node_running) begin
            reset_unseen <= 1'b0;
        end
    end

    // Take a request once, then serve it
    // After a reset of either side a request that is still high is left alone until it has been seen low.
    wire sides_running = ring_running && node_running && !reset_unseen;
    wire take = request_sync && sides_running && armed && !taken;
    wire serve = request_sync && sides_running && taken && !acknowledge;

    always @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b0;
            taken <= 1'b0;
            acknowledge <= 1'b0;
        end else if (!sides_running) begin
            armed <= 1'b0;
            taken <= 1'b0;
            acknowledge <= 1'b0;
        end else if (!request_sync) begin
            armed <= 1'b1;
            taken <= 1'b0;
            acknowledge <= 1'b0;
        end else if (take) begin
            taken <= 1'b1;
        end else if (serve) begin
            acknowledge <= 1'b1;
        end
    end

    // Capture the request word
    // The node holds the word from before the request rises, so it crosses flop to flop here and only
    // the captured copy is decoded.
    always @(posedge clk) begin
        if (take) begin
            held_write <= request_write;
            held_address <= request_address;
            held_data <= request_data;
        end
    end

    // Select the register
    wire address_valid = held_address[7:3] == 5'd0;

    always @(*) begin
        case (held_address[2:0])
            3'd0: read_value = ID_VALUE;
            3'd1: read_value = {20'd0, control[10:7], 1'b0, control[6:0]};
            3'd2: read_value = {30'd0, write_error, busy};
            3'd3: read_value = {error_address[25:0], 6'd0};
            3'd4: read_value = {24'd0, error_address[33:26]};
            3'd5: read_value = tile_count;
            3'd6: read_value = row_count;
            default: read_value = error_count;
        endcase
    end

    // Answer with the value or the written word
    always @(posedge clk) begin
        if (serve) begin
            answer_error <= !address_valid;
            if (held_write) begin
                answer_data <= held_data;
            end else if (address_valid) begin
                answer_data <= read_value;
            end else begin
                answer_data <= 32'd0;
            end
        end
    end

    // Write CONTROL
    wire write_control = serve && held_write && held_address == 8'h01;

    always @(posedge clk) begin
        if (!rst_n) begin
            control <= 11'h003;
        end else if (write_control) begin
            control <= {held_data[11:8], held_data[6:0]};
        end
    end

    assign awcache = control[3:0];
    assign awprot = control[6:4];
    assign awqos = control[10:7];

    // Clear the write error
    assign clear_error = serve && held_write && held_address == 8'h02 && held_data[1];

endmodule
