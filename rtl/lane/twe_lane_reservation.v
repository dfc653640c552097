// Lane store reservation

module twe_lane_reservation #(
    parameter STORE_WORDS = 4
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       beat_valid,
    input  wire [5:0] beat_distinct,
    input  wire       mask_busy,
    input  wire       out_grant,
    input  wire       out_grant_mask,
    output wire       beat_last,
    output reg        tb_ready
);

    localparam integer STORE_INDEX = STORE_WORDS;
    localparam [3:0] CAPACITY = STORE_INDEX[3:0];

    reg  [3:0] beat_count;
    reg  [2:0] projected_fill;
    reg  [2:0] reserved_words;

    wire [3:0] beat_colors;
    wire [3:0] position;
    wire       complete;
    wire       flush;
    wire [1:0] beat_words;
    wire [3:0] offered_index;
    wire       offered_last;
    wire       next_last;
    wire [3:0] next_words;
    wire [3:0] demand;
    wire       fits_after_pop;
    wire       fits;
    wire       fits_one_more;
    wire       fits_two_more;
    wire       room_without_pop;
    wire       room_with_pop;
    wire       mask_free;

    assign beat_last = (beat_count == 4'd15);

    // Count the words that the beat in the input register completes at the packer
    assign beat_colors = 4'd2 + {3'd0, beat_distinct[0]} + {3'd0, beat_distinct[1]} + {3'd0, beat_distinct[2]}
                       + {3'd0, beat_distinct[3]} + {3'd0, beat_distinct[4]} + {3'd0, beat_distinct[5]};
    assign position = {1'b0, projected_fill} + beat_colors;
    assign complete = position[3];
    assign flush = beat_last & (position[2:0] != 3'd0);
    assign beat_words = beat_valid ? {1'b0, complete} + {1'b0, flush} : 2'd0;

    // Count a beat that may be taken at this edge as one word, because tb_valid arrives too late to tell.
    // Reserve one more for the beat after it, and two if that can be a beat 15.
    assign offered_index = beat_count + {3'd0, beat_valid};
    assign offered_last = (offered_index == 4'd15);
    assign next_last = tb_ready ? (offered_index == 4'd14) : offered_last;
    assign next_words = 4'd1 + {3'd0, next_last};
    assign demand = {1'b0, reserved_words} + {3'd0, tb_ready} + next_words;

    // Compare against the store for each count of the input beat's words
    assign fits_after_pop = (demand <= CAPACITY + 4'd1);
    assign fits = (demand <= CAPACITY);
    assign fits_one_more = (demand < CAPACITY);
    assign fits_two_more = (demand + 4'd2 <= CAPACITY);

    assign room_without_pop = (beat_words == 2'd0) ? fits : (beat_words == 2'd1) ? fits_one_more : fits_two_more;
    assign room_with_pop = (beat_words == 2'd0) ? fits_after_pop : (beat_words == 2'd1) ? fits : fits_one_more;

    // Hold a beat 15 until the mask register is free
    assign mask_free = ~next_last | ~mask_busy | out_grant_mask;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_count <= 4'd0;
            projected_fill <= 3'd0;
            reserved_words <= 3'd0;
            tb_ready <= 1'b0;
        end else begin
            if (beat_valid) begin
                beat_count <= beat_count + 4'd1;
            end
            if (beat_valid & beat_last) begin
                projected_fill <= 3'd0;
            end else if (beat_valid) begin
                projected_fill <= position[2:0];
            end
            reserved_words <= reserved_words + {1'b0, beat_words} - {2'd0, out_grant};

            // Select by out_grant last, since it arrives late in the cycle
            tb_ready <= ~(tb_ready & offered_last) & mask_free & (out_grant ? room_with_pop : room_without_pop);
        end
    end

endmodule
