Bedstraw-BPF pin order
======================

The pins of both levels are placed by the floorplan script of each level, which assigns each
group of ports to an edge, or to a stretch of an edge, from the data flow between the
partitions and the strips of the top. Within its stretch, the pin placer picks the order of
the bits for wire length, so buses are not in index order. The tables below give the order
that the final databases hold, and are the reference for the chip's own floorplan.

Pins on the north and south edges are on Metal4, and pins on the east and west edges on
Metal3. Neighbouring pins stand at least 1 um apart on the track grid, which gives a pitch of
1.44 um on Metal4 and 1.26 um on Metal3. No pin stands within 20 um of a corner of the
partition or within 10 um of a corner of the block.

Partition edges
---------------

The partition is 1,360 x 1,545 um and is placed four times in one row, all R0, so that every
instance has its pins at the same offsets. The frame-memory ports face the arbiter in the
north strip of the top, and every other port faces the south strip, which holds the video
stations, the reset sequencer and the DMD registers. The diffuser error hop is the one
signal that goes from partition to partition. ``err_out`` on the east edge and ``err_in`` on
the west edge stand at the same heights in the middle SRAM channel, so the hop across the
40 um channel is a straight Metal3 wire.

.. begin generated table pin_order_bpf_partition

Written by ``scripts/pin_order.py`` from the final databases of both levels (``6_final.odb``,
runs partition 23 and top 24). Offsets are in um from the west end of the north and south edges
and from the south end of the east and west edges, to the pin's centre.

.. list-table::
   :header-rows: 1
   :widths: 8 7 49 9 19 8

   * - Edge
     - Order
     - Pins in order
     - Layer
     - Offset (um)
     - Pins
   * - north
     - 1
     - ``fmw_data[16:12, 127:120, 11, 119:110, 10, 109:100, 0]``
     - Metal4
     - 477.12 to 527.52
     - 36
   * - north
     - 2
     - ``fmw_addr[9:1, 14:10, 0]``
     - Metal4
     - 528.96 to 549.12
     - 15
   * - north
     - 3
     - ``fmr_req_valid``
     - Metal4
     - 550.56
     - 1
   * - north
     - 4
     - ``fmr_req_ready``
     - Metal4
     - 552.00
     - 1
   * - north
     - 5
     - ``fmr_req_kind``
     - Metal4
     - 553.44
     - 1
   * - north
     - 6
     - ``fmr_req_addr[9:1, 15:10, 0]``
     - Metal4
     - 554.88 to 576.48
     - 16
   * - north
     - 7
     - ``fmr_data_valid``
     - Metal4
     - 577.92
     - 1
   * - north
     - 8
     - ``fmr_data_kind``
     - Metal4
     - 579.36
     - 1
   * - north
     - 9
     - ``fmr_data[9, 99:90, 8, 89:80, 7, 79:70, 6, 69:60, 5, 59:50, 4, 49:40, 3, 39:30, 2, 29:20, 1, 19:12, 127:120, 11, 119:110, 10, 109:100, 0]``
     - Metal4
     - 580.80 to 763.68
     - 128
   * - north
     - 10
     - ``fmw_data[18:19, 1, 20:29, 2, 30:39, 3, 40:49, 4, 50:59, 5, 60:69, 6, 70:79, 7, 80:89, 8, 90:99, 9]``
     - Metal4
     - 765.12 to 894.72
     - 91
   * - north
     - 11
     - ``fmw_kind``
     - Metal4
     - 896.16
     - 1
   * - north
     - 12
     - ``fmw_ready``
     - Metal4
     - 897.60
     - 1
   * - north
     - 13
     - ``fmw_valid``
     - Metal4
     - 899.04
     - 1
   * - north
     - 14
     - ``fmw_data[17]``
     - Metal4
     - 900.48
     - 1
   * - east
     - 1
     - ``err_out_valid``
     - Metal3
     - 605.22
     - 1
   * - east
     - 2
     - ``err_out_parity``
     - Metal3
     - 606.48
     - 1
   * - east
     - 3
     - ``err_out[0:5]``
     - Metal3
     - 607.74 to 614.04
     - 6
   * - south
     - 1
     - ``scan_out[1, 3:2, 0]``
     - Metal4
     - 20.64 to 24.96
     - 4
   * - south
     - 2
     - ``scan_in[0:3]``
     - Metal4
     - 26.40 to 30.72
     - 4
   * - south
     - 3
     - ``clk``
     - Metal4
     - 615.36
     - 1
   * - south
     - 4
     - ``plane_data[5, 39, 35, 32]``
     - Metal4
     - 616.80 to 621.12
     - 4
   * - south
     - 5
     - ``scan_mode``
     - Metal4
     - 622.56
     - 1
   * - south
     - 6
     - ``plane_data[29:28, 25, 34, 18, 16, 0]``
     - Metal4
     - 624.00 to 632.64
     - 7
   * - south
     - 7
     - ``pix_valid``
     - Metal4
     - 634.08
     - 1
   * - south
     - 8
     - ``pix_data[9]``
     - Metal4
     - 635.52
     - 1
   * - south
     - 9
     - ``plane_data[12]``
     - Metal4
     - 636.96
     - 1
   * - south
     - 10
     - ``pix_data[7]``
     - Metal4
     - 638.40
     - 1
   * - south
     - 11
     - ``plane_data[36, 6, 3, 31]``
     - Metal4
     - 639.84 to 644.16
     - 4
   * - south
     - 12
     - ``pix_data[4]``
     - Metal4
     - 645.60
     - 1
   * - south
     - 13
     - ``plane_data[23]``
     - Metal4
     - 647.04
     - 1
   * - south
     - 14
     - ``pix_data[1, 19]``
     - Metal4
     - 648.48 to 649.92
     - 2
   * - south
     - 15
     - ``plane_data[13]``
     - Metal4
     - 651.36
     - 1
   * - south
     - 16
     - ``pix_data[16]``
     - Metal4
     - 652.80
     - 1
   * - south
     - 17
     - ``plane_data[30]``
     - Metal4
     - 654.24
     - 1
   * - south
     - 18
     - ``pix_data[14, 12:11, 5]``
     - Metal4
     - 655.68 to 660.00
     - 4
   * - south
     - 19
     - ``plane_data[17]``
     - Metal4
     - 661.44
     - 1
   * - south
     - 20
     - ``load_slot``
     - Metal4
     - 662.88
     - 1
   * - south
     - 21
     - ``load_plane[2]``
     - Metal4
     - 664.32
     - 1
   * - south
     - 22
     - ``plane_data[7, 1]``
     - Metal4
     - 665.76 to 667.20
     - 2
   * - south
     - 23
     - ``frame_residual``
     - Metal4
     - 668.64
     - 1
   * - south
     - 24
     - ``first_partition``
     - Metal4
     - 670.08
     - 1
   * - south
     - 25
     - ``pix_data[23]``
     - Metal4
     - 671.52
     - 1
   * - south
     - 26
     - ``plane_data[21]``
     - Metal4
     - 672.96
     - 1
   * - south
     - 27
     - ``fetch_color[1]``
     - Metal4
     - 674.40
     - 1
   * - south
     - 28
     - ``fetch_buffer``
     - Metal4
     - 675.84
     - 1
   * - south
     - 29
     - ``fetch_block[3]``
     - Metal4
     - 677.28
     - 1
   * - south
     - 30
     - ``plane_data[24, 9]``
     - Metal4
     - 678.72 to 680.16
     - 2
   * - south
     - 31
     - ``fetch_color[0]``
     - Metal4
     - 681.60
     - 1
   * - south
     - 32
     - ``plane_data[20]``
     - Metal4
     - 683.04
     - 1
   * - south
     - 33
     - ``fetch_block[1]``
     - Metal4
     - 684.48
     - 1
   * - south
     - 34
     - ``pix_data[0]``
     - Metal4
     - 685.92
     - 1
   * - south
     - 35
     - ``plane_valid``
     - Metal4
     - 687.36
     - 1
   * - south
     - 36
     - ``pix_data[17, 15, 2]``
     - Metal4
     - 688.80 to 691.68
     - 3
   * - south
     - 37
     - ``load_plane[1]``
     - Metal4
     - 693.12
     - 1
   * - south
     - 38
     - ``pix_ready``
     - Metal4
     - 694.56
     - 1
   * - south
     - 39
     - ``load_plane[0]``
     - Metal4
     - 696.00
     - 1
   * - south
     - 40
     - ``pix_data[20]``
     - Metal4
     - 697.44
     - 1
   * - south
     - 41
     - ``plane_data[14]``
     - Metal4
     - 698.88
     - 1
   * - south
     - 42
     - ``pix_data[8]``
     - Metal4
     - 700.32
     - 1
   * - south
     - 43
     - ``plane_data[26, 2, 19, 37, 27, 8]``
     - Metal4
     - 701.76 to 708.96
     - 6
   * - south
     - 44
     - ``scan_en``
     - Metal4
     - 710.40
     - 1
   * - south
     - 45
     - ``fetch_block[2]``
     - Metal4
     - 711.84
     - 1
   * - south
     - 46
     - ``fetch_done``
     - Metal4
     - 713.28
     - 1
   * - south
     - 47
     - ``frame_start``
     - Metal4
     - 714.72
     - 1
   * - south
     - 48
     - ``load_valid``
     - Metal4
     - 716.16
     - 1
   * - south
     - 49
     - ``pix_data[13, 18, 22, 6]``
     - Metal4
     - 717.60 to 721.92
     - 4
   * - south
     - 50
     - ``plane_data[15, 10, 33, 4]``
     - Metal4
     - 723.36 to 727.68
     - 4
   * - south
     - 51
     - ``wr_idle``
     - Metal4
     - 729.12
     - 1
   * - south
     - 52
     - ``fetch_valid``
     - Metal4
     - 730.56
     - 1
   * - south
     - 53
     - ``pix_data[10, 21]``
     - Metal4
     - 732.00 to 733.44
     - 2
   * - south
     - 54
     - ``plane_data[11, 38]``
     - Metal4
     - 734.88 to 736.32
     - 2
   * - south
     - 55
     - ``fetch_slot``
     - Metal4
     - 737.76
     - 1
   * - south
     - 56
     - ``pix_data[3]``
     - Metal4
     - 739.20
     - 1
   * - south
     - 57
     - ``rst_n``
     - Metal4
     - 740.64
     - 1
   * - south
     - 58
     - ``plane_data[22]``
     - Metal4
     - 742.08
     - 1
   * - south
     - 59
     - ``fetch_block[0]``
     - Metal4
     - 743.52
     - 1
   * - west
     - 1
     - ``err_in_valid``
     - Metal3
     - 605.22
     - 1
   * - west
     - 2
     - ``err_in_parity``
     - Metal3
     - 606.48
     - 1
   * - west
     - 3
     - ``err_in[0:5]``
     - Metal3
     - 607.74 to 614.04
     - 6

.. end generated table pin_order_bpf_partition

Block edges
-----------

The block is 5,570 x 1,855 um. Each partition's 40-bit slice of ``dmd_data`` leaves the
south edge under its own partition, and the DMD controls, ``clk`` and ``rst_n`` stand within
300 um of the centre of the south edge. The frame-memory ports stand within 1,000 um of the
centre of the north edge. Video and scan are on the west edge beside the south strip, and
the register ring with ``ring_clk`` and ``ring_rst_n`` beside the north strip, because
partition 0 stands 5 um from the west edge and leaves no room to run along it between the
strips. The east edge has no pins.

.. begin generated table pin_order_bpf_top

Written by ``scripts/pin_order.py`` from the final databases of both levels (``6_final.odb``,
runs partition 23 and top 24). Offsets are in um from the west end of the north and south edges
and from the south end of the east and west edges, to the pin's centre.

.. list-table::
   :header-rows: 1
   :widths: 8 7 49 9 19 8

   * - Edge
     - Order
     - Pins in order
     - Layer
     - Offset (um)
     - Pins
   * - north
     - 1
     - ``fm_wr_data[117:110, 10, 109:100, 0]``
     - Metal4
     - 2634.24 to 2661.60
     - 20
   * - north
     - 2
     - ``fm_wr_addr[9:2, 23:20, 1, 19:10, 0]``
     - Metal4
     - 2663.04 to 2696.16
     - 24
   * - north
     - 3
     - ``fm_rd_req_valid``
     - Metal4
     - 2697.60
     - 1
   * - north
     - 4
     - ``fm_rd_req_ready``
     - Metal4
     - 2699.04
     - 1
   * - north
     - 5
     - ``fm_rd_req_addr[9:2, 23:20, 1, 19:10, 0]``
     - Metal4
     - 2700.48 to 2733.60
     - 24
   * - north
     - 6
     - ``fm_rd_data_valid``
     - Metal4
     - 2735.04
     - 1
   * - north
     - 7
     - ``fm_rd_data_ready``
     - Metal4
     - 2736.48
     - 1
   * - north
     - 8
     - ``fm_rd_data[9, 99:90, 8, 89:80, 7, 79:70, 6, 69:60, 5, 59:50, 4, 49:40, 3, 39:30, 2, 29:20, 1, 19:12, 127:120, 11, 119:110, 10, 109:100, 0]``
     - Metal4
     - 2737.92 to 2920.80
     - 128
   * - north
     - 9
     - ``fm_wr_data[119, 11, 120:127, 12:19, 1, 20:29, 2, 30:39, 3, 40:49, 4, 50:59, 5, 60:69, 6, 70:79, 7, 80:89, 8, 90:99, 9]``
     - Metal4
     - 2922.24 to 3074.88
     - 107
   * - north
     - 10
     - ``fm_wr_ready``
     - Metal4
     - 3076.32
     - 1
   * - north
     - 11
     - ``fm_wr_valid``
     - Metal4
     - 3077.76
     - 1
   * - north
     - 12
     - ``fm_wr_data[118]``
     - Metal4
     - 3079.20
     - 1
   * - south
     - 1
     - ``dmd_data[0, 9:3, 39:30, 2, 29:20, 1, 19:10]``
     - Metal4
     - 1308.00 to 1364.16
     - 40
   * - south
     - 2
     - ``clk``
     - Metal4
     - 2485.92
     - 1
   * - south
     - 3
     - ``dmd_data[40, 79:41]``
     - Metal4
     - 2707.68 to 2763.84
     - 40
   * - south
     - 4
     - ``dmd_reset_block[3]``
     - Metal4
     - 2773.92
     - 1
   * - south
     - 5
     - ``dmd_row_addr[1, 5, 3, 9]``
     - Metal4
     - 2775.36 to 2779.68
     - 4
   * - south
     - 6
     - ``dmd_segment[1]``
     - Metal4
     - 2781.12
     - 1
   * - south
     - 7
     - ``dmd_block_sel[3]``
     - Metal4
     - 2782.56
     - 1
   * - south
     - 8
     - ``dmd_reset_block[0]``
     - Metal4
     - 2784.00
     - 1
   * - south
     - 9
     - ``dmd_row_addr[7]``
     - Metal4
     - 2785.44
     - 1
   * - south
     - 10
     - ``dmd_color[1]``
     - Metal4
     - 2786.88
     - 1
   * - south
     - 11
     - ``dmd_reset_block[1]``
     - Metal4
     - 2788.32
     - 1
   * - south
     - 12
     - ``dmd_color[0]``
     - Metal4
     - 2789.76
     - 1
   * - south
     - 13
     - ``dmd_block_sel[1]``
     - Metal4
     - 2791.20
     - 1
   * - south
     - 14
     - ``dmd_row_addr[8]``
     - Metal4
     - 2792.64
     - 1
   * - south
     - 15
     - ``dmd_segment[2]``
     - Metal4
     - 2794.08
     - 1
   * - south
     - 16
     - ``dmd_block_sel[2]``
     - Metal4
     - 2795.52
     - 1
   * - south
     - 17
     - ``dmd_load_start``
     - Metal4
     - 2796.96
     - 1
   * - south
     - 18
     - ``dmd_reset_block[2]``
     - Metal4
     - 2798.40
     - 1
   * - south
     - 19
     - ``dmd_row_addr[0, 6]``
     - Metal4
     - 2799.84 to 2801.28
     - 2
   * - south
     - 20
     - ``dmd_segment[0]``
     - Metal4
     - 2802.72
     - 1
   * - south
     - 21
     - ``rst_n``
     - Metal4
     - 2804.16
     - 1
   * - south
     - 22
     - ``dmd_data[96, 82, 110, 104, 109, 90, 92, 115, 88, 94, 116, 98, 84, 87, 81, 91, 113, 95, 101, 99, 102, 106, 108, 111, 114, 117, 80, 83, 119, 89, 93, 97, 103, 107, 112, 86, 105, 85, 118, 100]``
     - Metal4
     - 2805.60 to 2861.76
     - 40
   * - south
     - 23
     - ``dmd_dark``
     - Metal4
     - 2863.20
     - 1
   * - south
     - 24
     - ``dmd_reset_valid``
     - Metal4
     - 2864.64
     - 1
   * - south
     - 25
     - ``dmd_row_addr[2]``
     - Metal4
     - 2866.08
     - 1
   * - south
     - 26
     - ``dmd_valid``
     - Metal4
     - 2867.52
     - 1
   * - south
     - 27
     - ``dmd_row_addr[4]``
     - Metal4
     - 2868.96
     - 1
   * - south
     - 28
     - ``dmd_block_sel[0]``
     - Metal4
     - 2870.40
     - 1
   * - south
     - 29
     - ``dmd_data[156, 142, 130, 124, 129, 150, 152, 135, 148, 154, 136, 158, 144, 147, 141, 151, 133, 155, 121, 159, 122, 126, 128, 131, 134, 137, 140, 143, 139, 149, 153, 157, 123, 127, 132, 146, 125, 145, 138, 120]``
     - Metal4
     - 4205.28 to 4261.44
     - 40
   * - west
     - 1
     - ``scan_out[16:18]``
     - Metal3
     - 10.50 to 13.02
     - 3
   * - west
     - 2
     - ``scan_in[18:16]``
     - Metal3
     - 53.34 to 55.86
     - 3
   * - west
     - 3
     - ``scan_en``
     - Metal3
     - 57.12
     - 1
   * - west
     - 4
     - ``vid_data[10, 8]``
     - Metal3
     - 58.38 to 59.64
     - 2
   * - west
     - 5
     - ``scan_out[1]``
     - Metal3
     - 60.90
     - 1
   * - west
     - 6
     - ``scan_in[0]``
     - Metal3
     - 62.16
     - 1
   * - west
     - 7
     - ``vid_data[4]``
     - Metal3
     - 63.42
     - 1
   * - west
     - 8
     - ``scan_out[3, 11]``
     - Metal3
     - 64.68 to 65.94
     - 2
   * - west
     - 9
     - ``scan_in[9, 5, 1, 12]``
     - Metal3
     - 67.20 to 70.98
     - 4
   * - west
     - 10
     - ``vid_valid``
     - Metal3
     - 72.24
     - 1
   * - west
     - 11
     - ``vid_data[9, 5, 23, 1, 16, 13]``
     - Metal3
     - 73.50 to 79.80
     - 6
   * - west
     - 12
     - ``scan_in[6]``
     - Metal3
     - 81.06
     - 1
   * - west
     - 13
     - ``scan_out[8, 5, 2, 14]``
     - Metal3
     - 82.32 to 86.10
     - 4
   * - west
     - 14
     - ``vid_ready``
     - Metal3
     - 87.36
     - 1
   * - west
     - 15
     - ``scan_mode``
     - Metal3
     - 88.62
     - 1
   * - west
     - 16
     - ``scan_in[7, 4]``
     - Metal3
     - 89.88 to 91.14
     - 2
   * - west
     - 17
     - ``vid_data[20]``
     - Metal3
     - 92.40
     - 1
   * - west
     - 18
     - ``scan_in[13, 10]``
     - Metal3
     - 93.66 to 94.92
     - 2
   * - west
     - 19
     - ``vid_data[11, 22]``
     - Metal3
     - 96.18 to 97.44
     - 2
   * - west
     - 20
     - ``scan_out[6]``
     - Metal3
     - 98.70
     - 1
   * - west
     - 21
     - ``vid_data[7]``
     - Metal3
     - 99.96
     - 1
   * - west
     - 22
     - ``scan_out[15]``
     - Metal3
     - 101.22
     - 1
   * - west
     - 23
     - ``vid_data[3]``
     - Metal3
     - 102.48
     - 1
   * - west
     - 24
     - ``scan_out[0]``
     - Metal3
     - 103.74
     - 1
   * - west
     - 25
     - ``vid_data[21]``
     - Metal3
     - 105.00
     - 1
   * - west
     - 26
     - ``scan_out[4]``
     - Metal3
     - 106.26
     - 1
   * - west
     - 27
     - ``vid_data[18]``
     - Metal3
     - 107.52
     - 1
   * - west
     - 28
     - ``scan_in[14]``
     - Metal3
     - 108.78
     - 1
   * - west
     - 29
     - ``vid_data[14, 12]``
     - Metal3
     - 110.04 to 111.30
     - 2
   * - west
     - 30
     - ``vid_eol``
     - Metal3
     - 112.56
     - 1
   * - west
     - 31
     - ``scan_out[9, 7, 10, 13]``
     - Metal3
     - 113.82 to 117.60
     - 4
   * - west
     - 32
     - ``scan_in[15]``
     - Metal3
     - 118.86
     - 1
   * - west
     - 33
     - ``vid_data[19]``
     - Metal3
     - 120.12
     - 1
   * - west
     - 34
     - ``scan_out[12]``
     - Metal3
     - 121.38
     - 1
   * - west
     - 35
     - ``scan_in[2]``
     - Metal3
     - 122.64
     - 1
   * - west
     - 36
     - ``vid_sof``
     - Metal3
     - 123.90
     - 1
   * - west
     - 37
     - ``scan_in[8]``
     - Metal3
     - 125.16
     - 1
   * - west
     - 38
     - ``vid_data[17, 0, 15, 2]``
     - Metal3
     - 126.42 to 130.20
     - 4
   * - west
     - 39
     - ``scan_in[3, 11]``
     - Metal3
     - 131.46 to 132.72
     - 2
   * - west
     - 40
     - ``vid_data[6]``
     - Metal3
     - 133.98
     - 1
   * - west
     - 41
     - ``ring_in_data[0:7]``
     - Metal3
     - 1681.26 to 1690.08
     - 8
   * - west
     - 42
     - ``ring_in_valid``
     - Metal3
     - 1691.34
     - 1
   * - west
     - 43
     - ``ring_out_data[0:7]``
     - Metal3
     - 1692.60 to 1701.42
     - 8
   * - west
     - 44
     - ``ring_out_valid``
     - Metal3
     - 1702.68
     - 1
   * - west
     - 45
     - ``ring_rst_n``
     - Metal3
     - 1703.94
     - 1
   * - west
     - 46
     - ``ring_clk``
     - Metal3
     - 1705.20
     - 1

.. end generated table pin_order_bpf_top

Regenerating the tables
-----------------------

``make pin-order`` reads ``build/bpf_partition/6_final.odb`` and ``build/bpf_top/6_final.odb``
and writes the tables of this document and the summary in the integration notes. Set
``DOC_RUNS`` to the runs that wrote the databases, since the databases do not record it.
