// Staging drain

module twe_drain (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [7:0]    lane_push,
    input  wire [7:0]    lane_push_mask,
    input  wire [39:0]   lane_push_rows,
    output wire [7:0]    lane_grant,
    output wire [7:0]    lane_grant_mask,
    input  wire [7:0]    lane_valid,
    input  wire [4095:0] lane_data,
    output reg           stage_write,
    output reg           stage_write_bank,
    output reg  [7:0]    stage_write_row,
    output reg  [511:0]  stage_write_data,
    output wire          tile_valid,
    input  wire          tile_ready,
    output wire          tile_bank,
    output wire [39:0]   tile_rows,
    output wire [7:0]    tile_block_rows,
    input  wire          read_region_done,
    input  wire          read_region_bank,
    input  wire [3:0]    read_region_index,
    input  wire [7:0]    read_left_a,
    input  wire [7:0]    read_left_b
);

    // Cycles from a grant to the edge that writes its row. A lane's grant passes k + 1 stages in the
    // east (8 - k in the west) and its word the chain stages left to the center, so every word
    // reaches the last chain stage 6 cycles after its grant and its address waits as long.
    localparam WRITE_LATENCY = 8;
    localparam ADDRESS_STAGES = 6;

    wire [7:0]    push;
    wire [7:0]    push_mask;
    wire [39:0]   push_rows;
    wire [7:0]    grant;
    wire [3:0]    pair_grant;
    wire          grant_valid;
    wire          grant_west;
    wire          grant_bank;
    wire [7:0]    grant_row;
    wire          grant_last;
    wire [39:0]   lane_rows;
    wire [511:0]  east [0:3];
    wire [511:0]  west [4:7];

    reg  [ADDRESS_STAGES-1:0] address_valid;
    reg  [ADDRESS_STAGES-1:0] address_west;
    reg  [ADDRESS_STAGES-1:0] address_bank;
    reg  [ADDRESS_STAGES-1:0] address_last;
    reg  [8*ADDRESS_STAGES-1:0] address_row;
    reg                       stage_write_last;

    // Lane stages, lanes 0 to 3 eastward. The end lanes have no word upstream, so their own word
    // stands in for it and the stage's select folds away.
    twe_drain_chain #(.GRANT_STAGES(1), .ODD(0), .MERGE(0)) u_chain0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .lane_push       (lane_push[0]),
        .lane_push_mask  (lane_push_mask[0]),
        .lane_push_rows  (lane_push_rows[4:0]),
        .lane_grant      (lane_grant[0]),
        .lane_grant_mask (lane_grant_mask[0]),
        .lane_valid      (lane_valid[0]),
        .lane_data       (lane_data[511:0]),
        .push            (push[0]),
        .push_mask       (push_mask[0]),
        .push_rows       (push_rows[4:0]),
        .grant           (grant[0]),
        .grant_mask      (pair_grant[0]),
        .chain_in        (lane_data[511:0]),
        .chain_out       (east[0])
    );

    twe_drain_chain #(.GRANT_STAGES(2), .ODD(1), .MERGE(1)) u_chain1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .lane_push       (lane_push[1]),
        .lane_push_mask  (lane_push_mask[1]),
        .lane_push_rows  (lane_push_rows[9:5]),
        .lane_grant      (lane_grant[1]),
        .lane_grant_mask (lane_grant_mask[1]),
        .lane_valid      (lane_valid[1]),
        .lane_data       (lane_data[1023:512]),
        .push            (push[1]),
        .push_mask       (push_mask[1]),
        .push_rows       (push_rows[9:5]),
        .grant           (grant[1]),
        .grant_mask      (pair_grant[0]),
        .chain_in        (east[0]),
        .chain_out       (east[1])
    );

    twe_drain_chain #(.GRANT_STAGES(3), .ODD(0), .MERGE(0)) u_chain2 (
        .clk             (clk),
        .rst_n           (rst_n),
        .lane_push       (lane_push[2]),
        .lane_push_mask  (lane_push_mask[2]),
        .lane_push_rows  (lane_push_rows[14:10]),
        .lane_grant      (lane_grant[2]),
        .lane_grant_mask (lane_grant_mask[2]),
        .lane_valid      (lane_valid[2]),
        .lane_data       (lane_data[1535:1024]),
        .push            (push[2]),
        .push_mask       (push_mask[2]),
        .push_rows       (push_rows[14:10]),
        .grant           (grant[2]),
        .grant_mask      (pair_grant[1]),
        .chain_in        (east[1]),
        .chain_out       (east[2])
    );

    twe_drain_chain #(.GRANT_STAGES(4), .ODD(1), .MERGE(1)) u_chain3 (
        .clk             (clk),
        .rst_n           (rst_n),
        .lane_push       (lane_push[3]),
        .lane_push_mask  (lane_push_mask[3]),
        .lane_push_rows  (lane_push_rows[19:15]),
        .lane_grant      (lane_grant[3]),
        .lane_grant_mask (lane_grant_mask[3]),
        .lane_valid      (lane_valid[3]),
        .lane_data       (lane_data[2047:1536]),
        .push            (push[3]),
        .push_mask       (push_mask[3]),
        .push_rows       (push_rows[19:15]),
        .grant           (grant[3]),
        .grant_mask      (pair_grant[1]),
        .chain_in        (east[2]),
        .chain_out       (east[3])
    );

    // Lane stages, lanes 7 to 4 westward
    twe_drain_chain #(.GRANT_STAGES(1), .ODD(1), .MERGE(0)) u_chain7 (
        .clk             (clk),
        .rst_n           (rst_n),
        .lane_push       (lane_push[7]),
        .lane_push_mask  (lane_push_mask[7]),
        .lane_push_rows  (lane_push_rows[39:35]),
        .lane_grant      (lane_grant[7]),
        .lane_grant_mask (lane_grant_mask[7]),
        .lane_valid      (lane_valid[7]),
        .lane_data       (lane_data[4095:3584]),
        .push            (push[7]),
        .push_mask       (push_mask[7]),
        .push_rows       (push_rows[39:35]),
        .grant           (grant[7]),
        .grant_mask      (pair_grant[3]),
        .chain_in        (lane_data[4095:3584]),
        .chain_out       (west[7])
    );

    twe_drain_chain #(.GRANT_STAGES(2), .ODD(0), .MERGE(1)) u_chain6 (
        .clk             (clk),
        .rst_n           (rst_n),
        .lane_push       (lane_push[6]),
        .lane_push_mask  (lane_push_mask[6]),
        .lane_push_rows  (lane_push_rows[34:30]),
        .lane_grant      (lane_grant[6]),
        .lane_grant_mask (lane_grant_mask[6]),
        .lane_valid      (lane_valid[6]),
        .lane_data       (lane_data[3583:3072]),
        .push            (push[6]),
        .push_mask       (push_mask[6]),
        .push_rows       (push_rows[34:30]),
        .grant           (grant[6]),
        .grant_mask      (pair_grant[3]),
        .chain_in        (west[7]),
        .chain_out       (west[6])
    );

    twe_drain_chain #(.GRANT_STAGES(3), .ODD(1), .MERGE(0)) u_chain5 (
        .clk             (clk),
        .rst_n           (rst_n),
        .lane_push       (lane_push[5]),
        .lane_push_mask  (lane_push_mask[5]),
        .lane_push_rows  (lane_push_rows[29:25]),
        .lane_grant      (lane_grant[5]),
        .lane_grant_mask (lane_grant_mask[5]),
        .lane_valid      (lane_valid[5]),
        .lane_data       (lane_data[3071:2560]),
        .push            (push[5]),
        .push_mask       (push_mask[5]),
        .push_rows       (push_rows[29:25]),
        .grant           (grant[5]),
        .grant_mask      (pair_grant[2]),
        .chain_in        (west[6]),
        .chain_out       (west[5])
    );

    twe_drain_chain #(.GRANT_STAGES(4), .ODD(0), .MERGE(1)) u_chain4 (
        .clk             (clk),
        .rst_n           (rst_n),
        .lane_push       (lane_push[4]),
        .lane_push_mask  (lane_push_mask[4]),
        .lane_push_rows  (lane_push_rows[24:20]),
        .lane_grant      (lane_grant[4]),
        .lane_grant_mask (lane_grant_mask[4]),
        .lane_valid      (lane_valid[4]),
        .lane_data       (lane_data[2559:2048]),
        .push            (push[4]),
        .push_mask       (push_mask[4]),
        .push_rows       (push_rows[24:20]),
        .grant           (grant[4]),
        .grant_mask      (pair_grant[2]),
        .chain_in        (west[5]),
        .chain_out       (west[4])
    );

    // Grant a word or a header pair
    twe_drain_arbiter #(.WRITE_LATENCY(WRITE_LATENCY)) u_arbiter (
        .clk               (clk),
        .rst_n             (rst_n),
        .push              (push),
        .push_mask         (push_mask),
        .push_rows         (push_rows),
        .read_region_done  (read_region_done),
        .read_region_bank  (read_region_bank),
        .read_region_index (read_region_index),
        .read_left_a       (read_left_a),
        .read_left_b       (read_left_b),
        .write_land        (stage_write),
        .write_land_bank   (stage_write_bank),
        .grant             (grant),
        .pair_grant        (pair_grant),
        .write_valid       (grant_valid),
        .write_west        (grant_west),
        .write_bank        (grant_bank),
        .write_row         (grant_row),
        .write_last        (grant_last),
        .lane_rows         (lane_rows)
    );

    // Hold the row address until the word reaches the center
    always @(posedge clk) begin
        if (!rst_n) begin
            address_valid <= {ADDRESS_STAGES{1'b0}};
        end else begin
            address_valid <= {address_valid[ADDRESS_STAGES-2:0], grant_valid};
        end
    end

    always @(posedge clk) begin
        address_west <= {address_west[ADDRESS_STAGES-2:0], grant_west};
        address_bank <= {address_bank[ADDRESS_STAGES-2:0], grant_bank};
        address_last <= {address_last[ADDRESS_STAGES-2:0], grant_last};
        address_row <= {address_row[8*ADDRESS_STAGES-9:0], grant_row};
    end

    // Register the staging write
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_write <= 1'b0;
        end else begin
            stage_write <= address_valid[ADDRESS_STAGES-1];
        end
    end

    always @(posedge clk) begin
        stage_write_bank <= address_bank[ADDRESS_STAGES-1];
        stage_write_row <= address_row[8*ADDRESS_STAGES-1:8*ADDRESS_STAGES-8];
        stage_write_last <= address_last[ADDRESS_STAGES-1];
        stage_write_data <= address_west[ADDRESS_STAGES-1] ? west[4] : east[3];
    end

    // Tile sizes and finished tiles
    twe_header_builder u_header (
        .clk             (clk),
        .rst_n           (rst_n),
        .pair_grant      (pair_grant),
        .pair_bank       (grant_bank),
        .lane_rows       (lane_rows),
        .write_last      (stage_write && stage_write_last),
        .write_bank      (stage_write_bank),
        .tile_valid      (tile_valid),
        .tile_ready      (tile_ready),
        .tile_bank       (tile_bank),
        .tile_rows       (tile_rows),
        .tile_block_rows (tile_block_rows)
    );

endmodule
