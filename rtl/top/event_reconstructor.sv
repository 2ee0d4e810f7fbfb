// Event reconstructor top

module event_reconstructor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         img_valid,
  output logic         img_ready,
  input  logic [575:0] img_data,
  input  logic         trd_valid,
  output logic         trd_ready,
  input  logic [127:0] trd_data,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [255:0] evt_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [5:0]   ring_node_id,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [135:0] scan_in,
  output logic [135:0] scan_out
);

  logic             core_reset;
  logic [7:0]       partition_reset;
  logic             ring_reset;
  logic             ring_reset_at_core;

  logic [7:0]       img_launch_valid;
  logic [511:0]     img_levels;
  logic [5:0]       img_instrument;
  logic             img_side;
  logic [7:0]       img_trade_count;
  logic [7:0]       img_credit;

  logic [7:0]       trd_launch_valid;
  logic [5:0]       trd_instrument;
  logic             trd_side;
  logic [31:0]      trd_price;
  logic [31:0]      trd_quantity;
  logic [7:0]       trd_image_count;
  logic [7:0]       trd_credit;

  logic [7:0][7:0]  image_count;
  logic             image_accept;
  logic [2:0]       image_target;
  logic [7:0][7:0]  print_count;
  logic             print_accept;
  logic [2:0]       print_target;
  logic [7:0]       partition_started;

  logic [7:0]       partition_evt_valid;
  logic [7:0][44:0] partition_evt_data;
  logic [7:0]       partition_evt_credit;
  logic [15:0]      sequence_stamp;

  logic [7:0]       cfg_enable;
  logic [7:0]       stat_image_done;
  logic [7:0]       stat_print_dropped;

  reset_control u_reset_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .core_reset         (core_reset),
    .partition_reset    (partition_reset),
    .ring_reset         (ring_reset),
    .ring_reset_at_core (ring_reset_at_core)
  );

  image_steer u_image_steer (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .img_valid          (img_valid),
    .img_ready          (img_ready),
    .img_data           (img_data),
    .credit_return      (img_credit),
    .print_count        (print_count),
    .print_accept       (print_accept),
    .print_target       (print_target),
    .image_count        (image_count),
    .image_accept       (image_accept),
    .image_target       (image_target),
    .partition_started  (partition_started),
    .launch_valid       (img_launch_valid),
    .launch_levels      (img_levels),
    .launch_instrument  (img_instrument),
    .launch_side        (img_side),
    .launch_trade_count (img_trade_count)
  );

  trade_steer u_trade_steer (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .trd_valid          (trd_valid),
    .trd_ready          (trd_ready),
    .trd_data           (trd_data),
    .credit_return      (trd_credit),
    .image_count        (image_count),
    .image_accept       (image_accept),
    .image_target       (image_target),
    .print_count        (print_count),
    .print_accept       (print_accept),
    .print_target       (print_target),
    .launch_valid       (trd_launch_valid),
    .launch_instrument  (trd_instrument),
    .launch_side        (trd_side),
    .launch_price       (trd_price),
    .launch_quantity    (trd_quantity),
    .launch_image_count (trd_image_count)
  );

  event_merge u_event_merge (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .partition_started (partition_started),
    .partition_evt_valid    (partition_evt_valid),
    .partition_evt_data     (partition_evt_data),
    .partition_evt_credit   (partition_evt_credit),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready),
    .evt_data          (evt_data),
    .sequence_stamp    (sequence_stamp)
  );

  register_ring u_register_ring (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_reset_at_core (ring_reset_at_core),
    .ring_node_id       (ring_node_id),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .image_done         (stat_image_done),
    .print_dropped      (stat_print_dropped),
    .sequence_stamp     (sequence_stamp),
    .enable             (cfg_enable)
  );

  // Partitions
  book_partition u_partition_0 (
    .clk                (clk),
    .rst                (partition_reset[0]),
    .img_valid          (img_launch_valid[0]),
    .img_levels         (img_levels),
    .img_instrument     (img_instrument),
    .img_side           (img_side),
    .img_trade_count    (img_trade_count),
    .img_credit         (img_credit[0]),
    .trd_valid          (trd_launch_valid[0]),
    .trd_instrument     (trd_instrument),
    .trd_side           (trd_side),
    .trd_price          (trd_price),
    .trd_quantity       (trd_quantity),
    .trd_image_count    (trd_image_count),
    .trd_credit         (trd_credit[0]),
    .evt_valid          (partition_evt_valid[0]),
    .evt_data           (partition_evt_data[0]),
    .evt_credit         (partition_evt_credit[0]),
    .cfg_enable         (cfg_enable[0]),
    .stat_image_done    (stat_image_done[0]),
    .stat_print_dropped (stat_print_dropped[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:0]),
    .scan_out           (scan_out[15:0])
  );

  book_partition u_partition_1 (
    .clk                (clk),
    .rst                (partition_reset[1]),
    .img_valid          (img_launch_valid[1]),
    .img_levels         (img_levels),
    .img_instrument     (img_instrument),
    .img_side           (img_side),
    .img_trade_count    (img_trade_count),
    .img_credit         (img_credit[1]),
    .trd_valid          (trd_launch_valid[1]),
    .trd_instrument     (trd_instrument),
    .trd_side           (trd_side),
    .trd_price          (trd_price),
    .trd_quantity       (trd_quantity),
    .trd_image_count    (trd_image_count),
    .trd_credit         (trd_credit[1]),
    .evt_valid          (partition_evt_valid[1]),
    .evt_data           (partition_evt_data[1]),
    .evt_credit         (partition_evt_credit[1]),
    .cfg_enable         (cfg_enable[1]),
    .stat_image_done    (stat_image_done[1]),
    .stat_print_dropped (stat_print_dropped[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:16]),
    .scan_out           (scan_out[31:16])
  );

  book_partition u_partition_2 (
    .clk                (clk),
    .rst                (partition_reset[2]),
    .img_valid          (img_launch_valid[2]),
    .img_levels         (img_levels),
    .img_instrument     (img_instrument),
    .img_side           (img_side),
    .img_trade_count    (img_trade_count),
    .img_credit         (img_credit[2]),
    .trd_valid          (trd_launch_valid[2]),
    .trd_instrument     (trd_instrument),
    .trd_side           (trd_side),
    .trd_price          (trd_price),
    .trd_quantity       (trd_quantity),
    .trd_image_count    (trd_image_count),
    .trd_credit         (trd_credit[2]),
    .evt_valid          (partition_evt_valid[2]),
    .evt_data           (partition_evt_data[2]),
    .evt_credit         (partition_evt_credit[2]),
    .cfg_enable         (cfg_enable[2]),
    .stat_image_done    (stat_image_done[2]),
    .stat_print_dropped (stat_print_dropped[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[47:32]),
    .scan_out           (scan_out[47:32])
  );

  book_partition u_partition_3 (
    .clk                (clk),
    .rst                (partition_reset[3]),
    .img_valid          (img_launch_valid[3]),
    .img_levels         (img_levels),
    .img_instrument     (img_instrument),
    .img_side           (img_side),
    .img_trade_count    (img_trade_count),
    .img_credit         (img_credit[3]),
    .trd_valid          (trd_launch_valid[3]),
    .trd_instrument     (trd_instrument),
    .trd_side           (trd_side),
    .trd_price          (trd_price),
    .trd_quantity       (trd_quantity),
    .trd_image_count    (trd_image_count),
    .trd_credit         (trd_credit[3]),
    .evt_valid          (partition_evt_valid[3]),
    .evt_data           (partition_evt_data[3]),
    .evt_credit         (partition_evt_credit[3]),
    .cfg_enable         (cfg_enable[3]),
    .stat_image_done    (stat_image_done[3]),
    .stat_print_dropped (stat_print_dropped[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[63:48]),
    .scan_out           (scan_out[63:48])
  );

  book_partition u_partition_4 (
    .clk                (clk),
    .rst                (partition_reset[4]),
    .img_valid          (img_launch_valid[4]),
    .img_levels         (img_levels),
    .img_instrument     (img_instrument),
    .img_side           (img_side),
    .img_trade_count    (img_trade_count),
    .img_credit         (img_credit[4]),
    .trd_valid          (trd_launch_valid[4]),
    .trd_instrument     (trd_instrument),
    .trd_side           (trd_side),
    .trd_price          (trd_price),
    .trd_quantity       (trd_quantity),
    .trd_image_count    (trd_image_count),
    .trd_credit         (trd_credit[4]),
    .evt_valid          (partition_evt_valid[4]),
    .evt_data           (partition_evt_data[4]),
    .evt_credit         (partition_evt_credit[4]),
    .cfg_enable         (cfg_enable[4]),
    .stat_image_done    (stat_image_done[4]),
    .stat_print_dropped (stat_print_dropped[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[79:64]),
    .scan_out           (scan_out[79:64])
  );

  book_partition u_partition_5 (
    .clk                (clk),
    .rst                (partition_reset[5]),
    .img_valid          (img_launch_valid[5]),
    .img_levels         (img_levels),
    .img_instrument     (img_instrument),
    .img_side           (img_side),
    .img_trade_count    (img_trade_count),
    .img_credit         (img_credit[5]),
    .trd_valid          (trd_launch_valid[5]),
    .trd_instrument     (trd_instrument),
    .trd_side           (trd_side),
    .trd_price          (trd_price),
    .trd_quantity       (trd_quantity),
    .trd_image_count    (trd_image_count),
    .trd_credit         (trd_credit[5]),
    .evt_valid          (partition_evt_valid[5]),
    .evt_data           (partition_evt_data[5]),
    .evt_credit         (partition_evt_credit[5]),
    .cfg_enable         (cfg_enable[5]),
    .stat_image_done    (stat_image_done[5]),
    .stat_print_dropped (stat_print_dropped[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[95:80]),
    .scan_out           (scan_out[95:80])
  );

  book_partition u_partition_6 (
    .clk                (clk),
    .rst                (partition_reset[6]),
    .img_valid          (img_launch_valid[6]),
    .img_levels         (img_levels),
    .img_instrument     (img_instrument),
    .img_side           (img_side),
    .img_trade_count    (img_trade_count),
    .img_credit         (img_credit[6]),
    .trd_valid          (trd_launch_valid[6]),
    .trd_instrument     (trd_instrument),
    .trd_side           (trd_side),
    .trd_price          (trd_price),
    .trd_quantity       (trd_quantity),
    .trd_image_count    (trd_image_count),
    .trd_credit         (trd_credit[6]),
    .evt_valid          (partition_evt_valid[6]),
    .evt_data           (partition_evt_data[6]),
    .evt_credit         (partition_evt_credit[6]),
    .cfg_enable         (cfg_enable[6]),
    .stat_image_done    (stat_image_done[6]),
    .stat_print_dropped (stat_print_dropped[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[111:96]),
    .scan_out           (scan_out[111:96])
  );

  book_partition u_partition_7 (
    .clk                (clk),
    .rst                (partition_reset[7]),
    .img_valid          (img_launch_valid[7]),
    .img_levels         (img_levels),
    .img_instrument     (img_instrument),
    .img_side           (img_side),
    .img_trade_count    (img_trade_count),
    .img_credit         (img_credit[7]),
    .trd_valid          (trd_launch_valid[7]),
    .trd_instrument     (trd_instrument),
    .trd_side           (trd_side),
    .trd_price          (trd_price),
    .trd_quantity       (trd_quantity),
    .trd_image_count    (trd_image_count),
    .trd_credit         (trd_credit[7]),
    .evt_valid          (partition_evt_valid[7]),
    .evt_data           (partition_evt_data[7]),
    .evt_credit         (partition_evt_credit[7]),
    .cfg_enable         (cfg_enable[7]),
    .stat_image_done    (stat_image_done[7]),
    .stat_print_dropped (stat_print_dropped[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[127:112]),
    .scan_out           (scan_out[127:112])
  );

  // Chains of the top itself are stitched after synthesis
  assign scan_out[135:128] = 8'd0;

endmodule
