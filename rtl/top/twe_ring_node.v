// Register ring node

module twe_ring_node (
    input  wire        ring_clk,
    input  wire        reset_n,
    input  wire        clk_reset_n,
    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [15:0] ring_out_data,
    output wire        clk_running,
    output reg         request,
    output reg         request_write,
    output reg  [7:0]  request_address,
    output reg  [31:0] request_data,
    input  wire        acknowledge,
    input  wire        answer_error,
    input  wire [31:0] answer_data
);

    localparam IDLE = 3'd0;
    localparam WAIT = 3'd1;
    localparam SEND_HEADER = 3'd2;
    localparam SEND_HIGH = 3'd3;
    localparam SEND_LOW = 3'd4;

    reg        in_valid;
    reg [15:0] in_data;
    reg [1:0]  in_position;
    reg        drop;
    reg        capture;
    reg [2:0]  state;
    reg        failed;
    reg        out_valid;
    reg [15:0] out_data;

    wire acknowledge_sync;

    // Synchronize the answer and the clk reset state
    twe_sync #(
        .WIDTH(2)
    ) u_sync (
        .clk      (ring_clk),
        .data_in  ({acknowledge, clk_reset_n}),
        .data_out ({acknowledge_sync, clk_running})
    );

    // Register the incoming flit
    // The input stage has no reset, so that a packet that starts in the first cycle after ring_rst_n is
    // released still has its header, while the synchronized reset is held two more cycles.
    always @(posedge ring_clk) begin
        in_valid <= ring_in_valid;
        in_data <= ring_in_data;
        if (in_valid && in_position != 2'd2) begin
            in_position <= in_position + 2'd1;
        end else begin
            in_position <= 2'd0;
        end
    end

    // Decode the flit
    wire       in_header = in_valid && in_position == 2'd0;
    wire       in_high = in_valid && in_position == 2'd1;
    wire       in_low = in_valid && in_position == 2'd2;
    wire [3:0] in_hops = in_data[15:12];
    wire       in_request = !in_data[11];
    wire       in_own = in_request && in_hops == 4'd0;

    // Track packets taken off the ring
    // The flag comes out of reset set, so that the rest of a packet cut by the reset is dropped.
    always @(posedge ring_clk) begin
        if (!reset_n) begin
            drop <= 1'b1;
        end else if (in_header) begin
            drop <= in_own;
        end
    end

    // Pass other packets on
    wire        forward_valid = in_header ? !in_own : (in_high || in_low) && !drop;
    wire [15:0] forward_data = (in_header && in_request) ? {in_hops - 4'd1, in_data[11:0]} : in_data;

    // Capture an own request while idle
    always @(posedge ring_clk) begin
        if (!reset_n) begin
            capture <= 1'b0;
        end else if (in_header) begin
            capture <= in_own && state == IDLE;
        end else if (!in_high) begin
            capture <= 1'b0;
        end
    end

    wire request_done = in_low && capture;

    always @(posedge ring_clk) begin
        if (in_header && in_own && state == IDLE) begin
            request_address <= in_data[7:0];
            request_write <= in_data[10];
        end
    end

    // Handshake with the clk domain
    wire answer_take = state == WAIT && request && acknowledge_sync && clk_running;
    wire answer_refuse = (state == IDLE && request_done || state == WAIT) && !clk_running;

    always @(posedge ring_clk) begin
        if (!reset_n) begin
            state <= IDLE;
            request <= 1'b0;
            failed <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_done && !clk_running) begin
                        state <= SEND_HEADER;
                        failed <= 1'b1;
                    end else if (request_done) begin
                        state <= WAIT;
                        request <= !acknowledge_sync;
                    end
                end
                WAIT: begin
                    if (!clk_running) begin
                        state <= SEND_HEADER;
                        request <= 1'b0;
                        failed <= 1'b1;
                    end else if (answer_take) begin
                        state <= SEND_HEADER;
                        request <= 1'b0;
                        failed <= answer_error;
                    end else if (!acknowledge_sync) begin
                        request <= 1'b1;
                    end
                end
                SEND_HEADER: begin
                    state <= SEND_HIGH;
                end
                SEND_HIGH: begin
                    state <= SEND_LOW;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Hold the request data, then the answer data
    // The answer overwrites the request word only as the request falls, and the clk domain acts on a
    // request once, so it never reads the changed word.
    always @(posedge ring_clk) begin
        if (answer_take) begin
            request_data <= answer_data;
        end else if (answer_refuse && !request_write) begin
            request_data <= 32'd0;
        end else if (request_done) begin
            request_data[15:0] <= in_data;
        end else if (in_high && capture) begin
            request_data[31:16] <= in_data;
        end
    end

    // Drive the outgoing flit
    wire        sending = state == SEND_HEADER || state == SEND_HIGH || state == SEND_LOW;
    wire [15:0] answer_header = {4'd0, 1'b1, failed, 2'b00, request_address};

    always @(posedge ring_clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= sending || forward_valid;
        end
    end

    always @(posedge ring_clk) begin
        case (state)
            SEND_HEADER: out_data <= answer_header;
            SEND_HIGH: out_data <= request_data[31:16];
            SEND_LOW: out_data <= request_data[15:0];
            default: out_data <= forward_data;
        endcase
    end

    assign ring_out_valid = out_valid && reset_n;
    assign ring_out_data = out_data;

endmodule
