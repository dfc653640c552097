// Holm-TWE top level

module holm_twe (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [7:0]    tb_valid,
    output wire [7:0]    tb_ready,
    input  wire [4095:0] tb_data,
    input  wire          tb_flush_valid,
    output wire          tb_flush_ready,
    input  wire [39:0]   tb_flush_addr,
    output wire          tb_done_valid,
    output wire [7:0]    tb_done_rows,
    output wire          tb_done_error,
    output wire          axi_awvalid,
    input  wire          axi_awready,
    output wire [3:0]    axi_awid,
    output wire [39:0]   axi_awaddr,
    output wire [7:0]    axi_awlen,
    output wire [2:0]    axi_awsize,
    output wire [1:0]    axi_awburst,
    output wire          axi_awlock,
    output wire [3:0]    axi_awcache,
    output wire [2:0]    axi_awprot,
    output wire [3:0]    axi_awqos,
    output wire          axi_wvalid,
    input  wire          axi_wready,
    output wire [511:0]  axi_wdata,
    output wire [63:0]   axi_wstrb,
    output wire          axi_wlast,
    input  wire          axi_bvalid,
    output wire          axi_bready,
    input  wire [3:0]    axi_bid,
    input  wire [1:0]    axi_bresp,
    input  wire          ring_clk,
    input  wire          ring_rst_n,
    input  wire          ring_in_valid,
    input  wire [15:0]   ring_in_data,
    output wire          ring_out_valid,
    output wire [15:0]   ring_out_data,
    input  wire          scan_en,
    input  wire [47:0]   scan_in,
    output wire [47:0]   scan_out
);

    // Lane outputs
    wire [7:0]    lane_ready;
    wire [7:0]    lane_push;
    wire [7:0]    lane_push_mask;
    wire [39:0]   lane_push_rows;
    wire [7:0]    lane_grant;
    wire [7:0]    lane_grant_mask;
    wire [7:0]    lane_valid;
    wire [4095:0] lane_data;

    // Staging ports
    wire         stage_write;
    wire         stage_write_bank;
    wire [7:0]   stage_write_row;
    wire [511:0] stage_write_data;
    wire         stage_read;
    wire         stage_read_bank;
    wire [7:0]   stage_read_row;
    wire         stage_read_accept;
    wire [511:0] stage_read_data;

    // Finished tiles and read progress
    wire        tile_valid;
    wire        tile_ready;
    wire        tile_bank;
    wire [39:0] tile_rows;
    wire [7:0]  tile_block_rows;
    wire        tile_start;
    wire        read_region_done;
    wire        read_region_bank;
    wire [3:0]  read_region_index;
    wire [7:0]  read_left_a;
    wire [7:0]  read_left_b;

    // Commands and responses
    wire        command_valid;
    wire [33:0] command_address;
    wire        response_valid;
    wire        response_error;
    wire        response_tile_last;

    // Register values
    wire [3:0]  awcache;
    wire [2:0]  awprot;
    wire [3:0]  awqos;
    wire        busy;
    wire        write_error;
    wire [33:0] error_address;
    wire [31:0] tile_count;
    wire [31:0] row_count;
    wire [31:0] error_count;
    wire        clear_error;

    // Ring handshake
    wire        request;
    wire        request_write;
    wire [7:0]  request_address;
    wire [31:0] request_data;
    wire        acknowledge;
    wire        answer_error;
    wire [31:0] answer_data;
    wire        node_clk_running;

    // Synchronize the resets
    // Each domain also takes the other's reset through a synchronizer cleared by that reset, so that a
    // reset of any length is seen across the crossing. Two more copies of the clk reset gate the AXI and
    // the tile-buffer ports, so that their paths to the pins carry no tree of the domain's reset.
    wire reset_n;
    wire axi_reset_n;
    wire tile_reset_n;
    wire ring_reset_n;
    wire clk_reset_ring_n;
    wire ring_reset_clk_n;

    twe_reset_sync u_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .reset_n       (reset_n)
    );

    twe_reset_sync u_axi_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .reset_n       (axi_reset_n)
    );

    twe_reset_sync u_tile_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .reset_n       (tile_reset_n)
    );

    twe_reset_sync u_ring_reset_sync (
        .clk           (ring_clk),
        .async_reset_n (ring_rst_n),
        .reset_n       (ring_reset_n)
    );

    twe_reset_sync u_clk_reset_to_ring (
        .clk           (ring_clk),
        .async_reset_n (rst_n),
        .reset_n       (clk_reset_ring_n)
    );

    twe_reset_sync u_ring_reset_to_clk (
        .clk           (clk),
        .async_reset_n (ring_rst_n),
        .reset_n       (ring_reset_clk_n)
    );

    // Register the reset of each lane
    // Each lane has its own flop, so that the reset has a whole cycle to spread over the lane.
    reg [7:0] lane_reset_n;

    always @(posedge clk) begin
        lane_reset_n <= {8{reset_n}};
    end

    // Lanes
    // The tile buffer sees tb_ready fall as soon as the reset arrives, while the lane itself is cleared one edge later.
    assign tb_ready = lane_ready & {8{tile_reset_n}};

    twe_lane u_lane0 (
        .clk            (clk),
        .rst_n          (lane_reset_n[0]),
        .tb_valid       (tb_valid[0]),
        .tb_ready       (lane_ready[0]),
        .tb_data        (tb_data[511:0]),
        .out_push       (lane_push[0]),
        .out_push_mask  (lane_push_mask[0]),
        .out_push_rows  (lane_push_rows[4:0]),
        .out_grant      (lane_grant[0]),
        .out_grant_mask (lane_grant_mask[0]),
        .out_valid      (lane_valid[0]),
        .out_data       (lane_data[511:0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[4:0]),
        .scan_out       (scan_out[4:0])
    );

    twe_lane u_lane1 (
        .clk            (clk),
        .rst_n          (lane_reset_n[1]),
        .tb_valid       (tb_valid[1]),
        .tb_ready       (lane_ready[1]),
        .tb_data        (tb_data[1023:512]),
        .out_push       (lane_push[1]),
        .out_push_mask  (lane_push_mask[1]),
        .out_push_rows  (lane_push_rows[9:5]),
        .out_grant      (lane_grant[1]),
        .out_grant_mask (lane_grant_mask[1]),
        .out_valid      (lane_valid[1]),
        .out_data       (lane_data[1023:512]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[9:5]),
        .scan_out       (scan_out[9:5])
    );

    twe_lane u_lane2 (
        .clk            (clk),
        .rst_n          (lane_reset_n[2]),
        .tb_valid       (tb_valid[2]),
        .tb_ready       (lane_ready[2]),
        .tb_data        (tb_data[1535:1024]),
        .out_push       (lane_push[2]),
        .out_push_mask  (lane_push_mask[2]),
        .out_push_rows  (lane_push_rows[14:10]),
        .out_grant      (lane_grant[2]),
        .out_grant_mask (lane_grant_mask[2]),
        .out_valid      (lane_valid[2]),
        .out_data       (lane_data[1535:1024]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[14:10]),
        .scan_out       (scan_out[14:10])
    );

    twe_lane u_lane3 (
        .clk            (clk),
        .rst_n          (lane_reset_n[3]),
        .tb_valid       (tb_valid[3]),
        .tb_ready       (lane_ready[3]),
        .tb_data        (tb_data[2047:1536]),
        .out_push       (lane_push[3]),
        .out_push_mask  (lane_push_mask[3]),
        .out_push_rows  (lane_push_rows[19:15]),
        .out_grant      (lane_grant[3]),
        .out_grant_mask (lane_grant_mask[3]),
        .out_valid      (lane_valid[3]),
        .out_data       (lane_data[2047:1536]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[19:15]),
        .scan_out       (scan_out[19:15])
    );

    twe_lane u_lane4 (
        .clk            (clk),
        .rst_n          (lane_reset_n[4]),
        .tb_valid       (tb_valid[4]),
        .tb_ready       (lane_ready[4]),
        .tb_data        (tb_data[2559:2048]),
        .out_push       (lane_push[4]),
        .out_push_mask  (lane_push_mask[4]),
        .out_push_rows  (lane_push_rows[24:20]),
        .out_grant      (lane_grant[4]),
        .out_grant_mask (lane_grant_mask[4]),
        .out_valid      (lane_valid[4]),
        .out_data       (lane_data[2559:2048]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[24:20]),
        .scan_out       (scan_out[24:20])
    );

    twe_lane u_lane5 (
        .clk            (clk),
        .rst_n          (lane_reset_n[5]),
        .tb_valid       (tb_valid[5]),
        .tb_ready       (lane_ready[5]),
        .tb_data        (tb_data[3071:2560]),
        .out_push       (lane_push[5]),
        .out_push_mask  (lane_push_mask[5]),
        .out_push_rows  (lane_push_rows[29:25]),
        .out_grant      (lane_grant[5]),
        .out_grant_mask (lane_grant_mask[5]),
        .out_valid      (lane_valid[5]),
        .out_data       (lane_data[3071:2560]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[29:25]),
        .scan_out       (scan_out[29:25])
    );

    twe_lane u_lane6 (
        .clk            (clk),
        .rst_n          (lane_reset_n[6]),
        .tb_valid       (tb_valid[6]),
        .tb_ready       (lane_ready[6]),
        .tb_data        (tb_data[3583:3072]),
        .out_push       (lane_push[6]),
        .out_push_mask  (lane_push_mask[6]),
        .out_push_rows  (lane_push_rows[34:30]),
        .out_grant      (lane_grant[6]),
        .out_grant_mask (lane_grant_mask[6]),
        .out_valid      (lane_valid[6]),
        .out_data       (lane_data[3583:3072]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[34:30]),
        .scan_out       (scan_out[34:30])
    );

    twe_lane u_lane7 (
        .clk            (clk),
        .rst_n          (lane_reset_n[7]),
        .tb_valid       (tb_valid[7]),
        .tb_ready       (lane_ready[7]),
        .tb_data        (tb_data[4095:3584]),
        .out_push       (lane_push[7]),
        .out_push_mask  (lane_push_mask[7]),
        .out_push_rows  (lane_push_rows[39:35]),
        .out_grant      (lane_grant[7]),
        .out_grant_mask (lane_grant_mask[7]),
        .out_valid      (lane_valid[7]),
        .out_data       (lane_data[4095:3584]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[39:35]),
        .scan_out       (scan_out[39:35])
    );
    assign scan_out[47:40] = 8'd0;

    // Drain and staging
    twe_drain u_drain (
        .clk               (clk),
        .rst_n             (reset_n),
        .lane_push         (lane_push),
        .lane_push_mask    (lane_push_mask),
        .lane_push_rows    (lane_push_rows),
        .lane_grant        (lane_grant),
        .lane_grant_mask   (lane_grant_mask),
        .lane_valid        (lane_valid),
        .lane_data         (lane_data),
        .stage_write       (stage_write),
        .stage_write_bank  (stage_write_bank),
        .stage_write_row   (stage_write_row),
        .stage_write_data  (stage_write_data),
        .tile_valid        (tile_valid),
        .tile_ready        (tile_ready),
        .tile_bank         (tile_bank),
        .tile_rows         (tile_rows),
        .tile_block_rows   (tile_block_rows),
        .read_region_done  (read_region_done),
        .read_region_bank  (read_region_bank),
        .read_region_index (read_region_index),
        .read_left_a       (read_left_a),
        .read_left_b       (read_left_b)
    );

    twe_staging u_staging (
        .clk         (clk),
        .write       (stage_write),
        .write_bank  (stage_write_bank),
        .write_row   (stage_write_row),
        .write_data  (stage_write_data),
        .read        (stage_read),
        .read_bank   (stage_read_bank),
        .read_row    (stage_read_row),
        .read_accept (stage_read_accept),
        .read_data   (stage_read_data)
    );

    // Commands and done reports
    twe_tile_sequencer u_sequencer (
        .clk                (clk),
        .rst_n              (reset_n),
        .port_reset_n       (tile_reset_n),
        .tb_flush_valid     (tb_flush_valid),
        .tb_flush_ready     (tb_flush_ready),
        .tb_flush_addr      (tb_flush_addr[39:6]),
        .tb_done_valid      (tb_done_valid),
        .tb_done_rows       (tb_done_rows),
        .tb_done_error      (tb_done_error),
        .command_valid      (command_valid),
        .command_address    (command_address),
        .tile_start         (tile_start),
        .tile_block_rows    (tile_block_rows),
        .response_valid     (response_valid),
        .response_error     (response_error),
        .response_tile_last (response_tile_last),
        .busy               (busy),
        .write_error        (write_error),
        .error_address      (error_address),
        .tile_count         (tile_count),
        .row_count          (row_count),
        .error_count        (error_count),
        .clear_error        (clear_error)
    );

    // AXI writer
    twe_axi_writer u_writer (
        .clk                (clk),
        .rst_n              (reset_n),
        .port_reset_n       (axi_reset_n),
        .scan_en            (scan_en),
        .tile_valid         (tile_valid),
        .tile_ready         (tile_ready),
        .tile_bank          (tile_bank),
        .tile_rows          (tile_rows),
        .tile_block_rows    (tile_block_rows),
        .command_valid      (command_valid),
        .command_address    (command_address),
        .tile_start         (tile_start),
        .read               (stage_read),
        .read_bank          (stage_read_bank),
        .read_row           (stage_read_row),
        .read_accept        (stage_read_accept),
        .read_data          (stage_read_data),
        .read_region_done   (read_region_done),
        .read_region_bank   (read_region_bank),
        .read_region_index  (read_region_index),
        .read_left_a        (read_left_a),
        .read_left_b        (read_left_b),
        .awcache            (awcache),
        .awprot             (awprot),
        .awqos              (awqos),
        .response_valid     (response_valid),
        .response_error     (response_error),
        .response_tile_last (response_tile_last),
        .axi_awvalid        (axi_awvalid),
        .axi_awready        (axi_awready),
        .axi_awid           (axi_awid),
        .axi_awaddr         (axi_awaddr),
        .axi_awlen          (axi_awlen),
        .axi_awsize         (axi_awsize),
        .axi_awburst        (axi_awburst),
        .axi_awlock         (axi_awlock),
        .axi_awcache        (axi_awcache),
        .axi_awprot         (axi_awprot),
        .axi_awqos          (axi_awqos),
        .axi_wvalid         (axi_wvalid),
        .axi_wready         (axi_wready),
        .axi_wdata          (axi_wdata),
        .axi_wstrb          (axi_wstrb),
        .axi_wlast          (axi_wlast),
        .axi_bvalid         (axi_bvalid),
        .axi_bready         (axi_bready),
        .axi_bresp_error    (axi_bresp[1])
    );

    // Register ring
    twe_ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .reset_n         (ring_reset_n),
        .clk_reset_n     (clk_reset_ring_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .clk_running     (node_clk_running),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .answer_error    (answer_error),
        .answer_data     (answer_data)
    );

    twe_ring_regs u_ring_regs (
        .clk             (clk),
        .rst_n           (reset_n),
        .ring_reset_n    (ring_reset_clk_n),
        .node_clk_running (node_clk_running),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .answer_error    (answer_error),
        .answer_data     (answer_data),
        .awcache         (awcache),
        .awprot          (awprot),
        .awqos           (awqos),
        .busy            (busy),
        .write_error     (write_error),
        .error_address   (error_address),
        .tile_count      (tile_count),
        .row_count       (row_count),
        .error_count     (error_count),
        .clear_error     (clear_error)
    );

endmodule
