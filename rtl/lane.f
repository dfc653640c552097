rtl/common/twe_clock_gate.v
rtl/lane/twe_lane_input.v
rtl/lane/twe_lane_reservation.v
rtl/lane/twe_lane_equality.v
rtl/lane/twe_lane_select.v
rtl/lane/twe_lane_pair_merge.v
rtl/lane/twe_lane_packer.v
rtl/lane/twe_lane_fifo.v
rtl/lane/twe_lane_output.v
rtl/lane/twe_lane_mask.v
rtl/lane/twe_lane.v
