Eighth pass
===========

Release 1.0 (runs partition 14 and top 13) missed one target, the clock through both levels:
flat at slow the sinks of ``clk`` arrived from 3.758 to 5.102 ns (late arrivals), 1.344 ns of
skew against 0.7 ns and 0.002 ns over the 5.1 ns insertion limit. This pass measures where the
spread comes from, lays the partition's tree out from the floorplan, fits the partition's
wire estimate to its extraction, balances both levels again on the extracted wires, and gives
the top's strips a root for each stretch.

Where the spread came from
--------------------------

``make clock-sinks`` (``scripts/clock_sinks.py``) lists every register and SRAM clock pin at
slow on sign-off's parasitics, grouped by region, by root and by clock gate. Regions, roots
and gates are read from the routed database. "Levels" counts the buffers and gates between
the sink and the clock port, and "wire" adds up the routed length of every clock net on the
sink's path. The root is the first clock net below the port buffer, or a root buffer of the
new trees. On the databases of release 1.0:

Partition 14
~~~~~~~~~~~~

::

    sinks 5140 (registers 5136), late arrival 2.436 to 3.672 ns, spread 1.236 ns, register median 2.998 ns
    registers within 0.25 ns of the median 4453 of 5136

    by region
      group                                                       sinks     min  median     max levels  wire um
      SRAM pins                                                       4   2.436   2.688   2.870     20     4864
      middle channel                                                253   2.764   2.885   3.672     18     6047
      west column                                                   541   2.728   2.972   3.655     18     6415
      upper region                                                 3115   2.765   2.991   3.437     18     5901
      south strip                                                   451   2.868   3.051   3.518     20     6061
      east column                                                   776   2.713   3.087   3.558     20     6044

    by root
      group                                                       sinks     min  median     max levels  wire um
      detour_net_221                                               4347   2.765   2.995   3.672     18     6134
      delaynet_67_clk                                               793   2.436   3.056   3.437     22     5366

    by clock gate
      group                                                       sinks     min  median     max levels  wire um
      (the 8 earliest and 8 latest groups by median)
      u_fm_interface/u_residual_queue/g_entry\[1\].u_entry_gate/     96   2.765   2.772   2.779     17     5394
      u_fm_interface/u_residual_queue/g_entry\[4\].u_entry_gate/     96   2.805   2.813   2.822     17     6148
      u_code_memory/g_capture\[2\].u_capture_gate/u_cell             64   2.819   2.828   2.841     17     5691
      u_fm_interface/u_residual_queue/g_entry\[0\].u_entry_gate/     96   2.828   2.836   2.848     17     6197
      u_fm_interface/u_residual_queue/g_entry\[3\].u_entry_gate/     96   2.836   2.844   2.854     17     6187
      u_fm_interface/u_residual_queue/g_entry\[2\].u_entry_gate/     96   2.839   2.850   2.863     17     6169
      g_skid\[4\].u_skid_gate/u_cell                                 24   2.868   2.869   2.875     19     5395
      u_fm_interface/u_prefetch_queue/g_entry\[3\].u_entry_gate/    128   2.854   2.880   3.115     17     6095
      ...
      u_packer/g_slot\[23\].u_slot_gate/u_cell                       18   3.281   3.282   3.284     20     6799
      u_packer/g_slot\[22\].u_slot_gate/u_cell                       18   3.284   3.289   3.295     20     6770
      u_code_memory/g_capture\[0\].u_capture_gate/u_cell             64   3.293   3.301   3.311     21     6421
      u_pix_data_gate/u_cell                                         24   3.308   3.309   3.310     22     6012
      u_packer/g_slot\[8\].u_slot_gate/u_cell                        18   3.307   3.310   3.318     21     5963
      u_plane_reader/u_decode1_gate/u_cell                          125   3.271   3.314   3.518     20     6943
      u_prefetcher/u_high_gate/u_cell                               128   3.270   3.316   3.672     19     8042
      g_skid\[3\].u_skid_gate/u_cell                                 24   3.355   3.359   3.361     22     6243

    20 earliest sinks
      sink                                                         arrival levels  wire um       x       y  region / gate
      u_code_memory/g_macro\[1\].u_sram/u_macro/A_CLK                2.436     20     2873     674     530  SRAM pins / un
      u_code_memory/g_macro\[2\].u_sram/u_macro/A_CLK                2.528     19     3925     674     693  SRAM pins / un
      u_packer/run_field\[2\]\[36\]$_SDFFCE_PN0P_/CLK                2.713     20     4467    1243     985  east column /
      u_packer/run_field\[2\]\[24\]$_SDFFCE_PN0P_/CLK                2.714     20     4467    1280    1018  east column /
      g_lane\[0\].u_diffuser/partial_sum\[0\]$_DFFE_PP_/CLK          2.718     20     4580    1088     580  east column /
      u_prefetcher/parsed$_DFFE_PN0P_/CLK                            2.728     20     4990     199     875  west column /
      u_code_memory/read_pending$_DFF_PN0_/CLK                       2.764     20     5071     549     565  middle channel
      u_fm_interface/u_residual_queue/g_entry\[1\].value\[62\]$_DF   2.765     17     5382     280    1333  upper region /
      u_fm_interface/u_residual_queue/g_entry\[1\].value\[57\]$_DF   2.766     17     5382     248    1325  upper region /
      u_fm_interface/u_residual_queue/g_entry\[1\].value\[68\]$_DF   2.767     17     5337     376    1325  upper region /
      u_fm_interface/u_residual_queue/g_entry\[1\].value\[54\]$_DF   2.767     17     5382     234    1318  upper region /
      u_fm_interface/u_residual_queue/g_entry\[1\].value\[70\]$_DF   2.767     17     5337     394    1325  upper region /
      u_fm_interface/u_residual_queue/g_entry\[1\].value\[60\]$_DF   2.767     17     5393     278    1302  upper region /
      u_fm_interface/u_residual_queue/g_entry\[1\].value\[67\]$_DF   2.767     17     5337     354    1348  upper region /
      u_fm_interface/u_residual_queue/g_entry\[1\].value\[59\]$_DF   2.767     17     5393     296    1272  upper region /
      u_fm_interface/u_residual_queue/g_entry\[1\].value\[69\]$_DF   2.767     17     5337     344    1336  upper region /
      u_fm_interface/u_residual_queue/g_entry\[1\].value\[44\]$_DF   2.768     17     5354     690    1174  upper region /
      u_fm_interface/u_residual_queue/g_entry\[1\].value\[35\]$_DF   2.768     17     5354     675    1182  upper region /
      u_fm_interface/u_residual_queue/g_entry\[1\].value\[61\]$_DF   2.768     17     5337     313    1333  upper region /
      u_fm_interface/u_residual_queue/g_entry\[1\].value\[63\]$_DF   2.768     17     5337     333    1348  upper region /

    20 latest sinks
      sink                                                         arrival levels  wire um       x       y  region / gate
      u_prefetcher/high_word\[58\]$_DFF_P_/CLK                       3.558     20     8703    1099     648  east column /
      u_prefetcher/high_word\[50\]$_DFF_P_/CLK                       3.558     20     8703    1084     637  east column /
      u_prefetcher/high_word\[51\]$_DFF_P_/CLK                       3.558     20     8703    1084     633  east column /
      u_prefetcher/high_word\[46\]$_DFF_P_/CLK                       3.576     20     8942    1012     656  middle channel
      u_prefetcher/high_word\[48\]$_DFF_P_/CLK                       3.576     20     8942     992     652  middle channel
      u_prefetcher/high_word\[45\]$_DFF_P_/CLK                       3.578     20     8942     979     663  middle channel
      u_prefetcher/high_word\[43\]$_DFF_P_/CLK                       3.578     20     8942     870     663  middle channel
      u_prefetcher/high_word\[42\]$_DFF_P_/CLK                       3.608     21     8609     857     660  middle channel
      u_prefetcher/high_word\[41\]$_DFF_P_/CLK                       3.608     21     8609     839     660  middle channel
      u_prefetcher/high_word\[39\]$_DFF_P_/CLK                       3.608     21     8609     820     660  middle channel
      u_prefetcher/high_word\[44\]$_DFF_P_/CLK                       3.608     21     8583     884     660  middle channel
      u_prefetcher/high_word\[40\]$_DFF_P_/CLK                       3.608     21     8609     800     656  middle channel
      u_prefetcher/high_word\[5\]$_DFF_P_/CLK                        3.654     22     8615     235     671  west column /
      u_prefetcher/high_word\[22\]$_DFF_P_/CLK                       3.654     22     8615     270     652  west column /
      u_prefetcher/high_word\[24\]$_DFF_P_/CLK                       3.654     22     8615     278     660  west column /
      u_prefetcher/high_word\[19\]$_DFF_P_/CLK                       3.655     22     8615     277     640  west column /
      u_prefetcher/high_word\[38\]$_DFF_P_/CLK                       3.669     21     8936     779     656  middle channel
      u_prefetcher/high_word\[35\]$_DFF_P_/CLK                       3.670     21     8936     740     656  middle channel
      u_prefetcher/high_word\[32\]$_DFF_P_/CLK                       3.671     21     8936     668     663  middle channel
      u_prefetcher/high_word\[31\]$_DFF_P_/CLK                       3.672     21     8936     626     652  middle channel

Top 13
~~~~~~

::

    sinks 5646 (registers 5642), late arrival 1.362 to 4.972 ns, spread 3.610 ns, register median 4.427 ns
    registers within 0.25 ns of the median 5537 of 5642

    by region
      group                                                       sinks     min  median     max levels  wire um
      partition row                                                   4   1.362   1.448   1.470     10     2154
      south strip                                                  2128   4.176   4.414   4.972     33     4564
      north strip                                                  3514   4.184   4.444   4.803     30     6406

    by root
      group                                                       sinks     min  median     max levels  wire um
      u_partition_0_trunk_1_routed_delay_1_net                        1   1.362   1.362   1.362     10     2492
      u_partition_3_trunk_1_routed_delay_1_net                        1   1.433   1.433   1.433      9     3028
      u_partition_2_trunk_1_routed_delay_1_net                        1   1.463   1.463   1.463     11     1815
      u_partition_1_trunk_1_routed_delay_1_net                        1   1.470   1.470   1.470     12     1318
      clk_south_registers                                           491   4.310   4.389   4.972     35     4657
      clk_south_gates                                              1637   4.176   4.417   4.701     33     4550
      clk_north_registers                                           300   4.184   4.438   4.803     33     6650
      clk_north_gates                                              3214   4.210   4.444   4.731     30     6403

    by clock gate
      group                                                       sinks     min  median     max levels  wire um
      (the 8 earliest and 8 latest groups by median)
      u_dmd_port/u_word_gate/u_cell                                  40   4.176   4.185   4.189     31     4516
      gen_station\[0\].u_pixel_station/gen_gated.u_main_gate/u_c     24   4.199   4.203   4.205     32     4185
      gen_station\[1\].u_write_station/gen_gated.u_main_gate/u_c     76   4.210   4.221   4.240     29     6035
      u_video_in/u_pixel_gate/u_cell                                 24   4.225   4.227   4.232     32     4204
      u_fm_arbiter/gen_write_slice\[1\].u_write_slice/gen_gated.     76   4.233   4.239   4.251     29     6221
      u_fm_arbiter/u_write_port/gen_gated.u_main_gate/u_cell_clo     19   4.235   4.239   4.243     30     5950
      u_fm_arbiter/u_write_stage_gate/u_cell_clone_19                61   4.242   4.249   4.254     29     6083
      gen_station\[1\].u_pixel_station/gen_gated.u_main_gate/u_c     24   4.253   4.255   4.257     32     4431
      ...
      u_reset_sequencer/g_block\[7\].u_pending_gate/u_cell_clone     19   4.609   4.629   4.644     33     5135
      gen_station\[0\].u_write_station/gen_gated.u_skid_gate/u_c    144   4.611   4.630   4.640     31     6783
      u_fm_arbiter/u_read_data_gate/u_cell                          128   4.627   4.642   4.649     31     6803
      gen_station\[0\].u_read_request_station/gen_gated.u_skid_g     17   4.646   4.647   4.649     33     6412
      u_fm_arbiter/gen_write_slice\[1\].u_write_slice/gen_gated.     53   4.645   4.658   4.686     30     7055
      u_reset_sequencer/g_block\[6\].u_pending_gate/u_cell_clone     17   4.650   4.661   4.676     32     4961
      gen_station\[0\].u_read_request_station/gen_gated.u_main_g     17   4.669   4.671   4.672     33     6407
      u_fm_arbiter/gen_write_slice\[2\].u_write_slice/gen_gated.     34   4.694   4.701   4.731     32     6834

    20 earliest sinks
      sink                                                         arrival levels  wire um       x       y  region / gate
      u_partition_0/clk                                              1.362     10     2492     620     135  partition row
      u_partition_3/clk                                              1.433      9     3028    4820     135  partition row
      u_partition_2/clk                                              1.463     11     1815    3420     135  partition row
      u_partition_1/clk                                              1.470     12     1318    2020     135  partition row
      u_dmd_port/dmd_data\[5\]$_DFF_PN0_/CLK                         4.176     31     4682     809      97  south strip /
      u_dmd_port/dmd_data\[10\]$_DFF_PN0_/CLK                        4.179     31     4682     966     104  south strip /
      u_dmd_port/dmd_data\[11\]$_DFF_PN0_/CLK                        4.179     31     4682     971     107  south strip /
      u_dmd_port/dmd_data\[38\]$_DFF_PN0_/CLK                        4.179     31     4682    1012     100  south strip /
      u_dmd_port/dmd_data\[15\]$_DFF_PN0_/CLK                        4.180     31     4682    1008      92  south strip /
      u_dmd_port/dmd_data\[27\]$_DFF_PN0_/CLK                        4.181     31     4758     772      82  south strip /
      u_dmd_port/dmd_data\[37\]$_DFF_PN0_/CLK                        4.181     31     4758     764      74  south strip /
      u_dmd_port/dmd_data\[2\]$_DFF_PN0_/CLK                         4.182     31     4517     766      51  south strip /
      u_dmd_port/dmd_data\[30\]$_DFF_PN0_/CLK                        4.182     31     4517     790      36  south strip /
      u_dmd_port/dmd_data\[23\]$_DFF_PN0_/CLK                        4.182     31     4517     791      24  south strip /
      u_dmd_port/dmd_data\[36\]$_DFF_PN0_/CLK                        4.182     31     4517     785      32  south strip /
      u_dmd_port/dmd_data\[7\]$_DFF_PN0_/CLK                         4.182     31     4517     793      21  south strip /
      u_register_ring/residual_base_2\[3\]$_DFFE_PN0P_/CLK           4.184     32     5860    1799    1843  north strip /
      u_register_ring/residual_base_2\[4\]$_DFFE_PN0P_/CLK           4.184     32     5860    1781    1843  north strip /
      u_register_ring/coded_base_2\[3\]$_DFFE_PN0P_/CLK              4.184     32     5860    1807    1839  north strip /
      u_register_ring/residual_base_2\[7\]$_DFFE_PN0P_/CLK           4.184     32     5860    1817    1843  north strip /

    20 latest sinks
      sink                                                         arrival levels  wire um       x       y  region / gate
      u_fm_arbiter/tag_entry\[55\]$_DFFE_PN0P_/CLK                   4.796     35     7298    2531    1775  north strip /
      gen_station\[1\].u_write_station/out_valid$_DFFE_PN0P_/CLK     4.796     35     7254    2362    1733  north strip /
      gen_station\[1\].u_write_station/skid_valid$_DFF_PN0_/CLK      4.796     35     7254    2332    1725  north strip /
      gen_station\[3\].u_write_station/in_ready$_DFF_PN0_/CLK        4.796     35     7473    4946    1699  north strip /
      u_fm_arbiter/tag_entry\[62\]$_DFFE_PN0P_/CLK                   4.797     35     7342    2471    1786  north strip /
      u_fm_arbiter/tag_read_pointer\[0\]$_DFFE_PN0P_/CLK             4.798     35     7298    2549    1778  north strip /
      u_fm_arbiter/tag_entry\[48\]$_DFFE_PN0P_/CLK                   4.799     35     7342    2447    1786  north strip /
      u_fm_arbiter/tag_entry\[67\]$_DFFE_PN0P_/CLK                   4.799     35     7342    2491    1786  north strip /
      u_fm_arbiter/tag_entry\[64\]$_DFFE_PN0P_/CLK                   4.799     35     7342    2426    1790  north strip /
      u_fm_arbiter/tag_entry\[70\]$_DFFE_PN0P_/CLK                   4.799     35     7342    2509    1786  north strip /
      u_fm_arbiter/tag_entry\[78\]$_DFFE_PN0P_/CLK                   4.799     35     7298    2648    1775  north strip /
      u_fm_arbiter/tag_entry\[100\]$_DFFE_PN0P_/CLK                  4.800     35     7342    2386    1786  north strip /
      u_fm_arbiter/tag_entry\[112\]$_DFFE_PN0P_/CLK                  4.800     35     7342    2377    1790  north strip /
      u_reset_sequencer/operand_b\[4\]$_DFF_PN0_/CLK                 4.802     37     6136    1878      39  south strip /
      u_reset_sequencer/setup_room$_DFFE_PN1P_/CLK                   4.802     37     6136    1859      39  south strip /
      u_fm_arbiter/tag_entry\[81\]$_DFFE_PN0P_/CLK                   4.803     35     7342    2646    1778  north strip /
      u_dmd_port/dmd_dark$_DFF_PN1_/CLK                              4.884     38     6367    2866       9  south strip /
      u_reset_sequencer/release_field\[0\]$_DFFE_PN0P_/CLK           4.961     38     6372    1718      39  south strip /
      u_reset_sequencer/next_time\[1\]$_DFFE_PN0P_/CLK               4.971     38     6420    2668      62  south strip /
      u_reset_sequencer/time_ahead\[1\]$_DFFE_PN0P_/CLK              4.972     38     6420    2700      59  south strip /

The lists say three things.

- The partition's tree had its root in the middle channel, at the centre of its sinks. The
  clock left the pin on the south edge, ran up the west column through a detour buffer and two
  repeaters to the root (0.87 ns), and came back down to the south strip through the east
  column and five delay buffers. Sinks sat 17 to 22 buffers deep, and the south strip, next to
  the pin, was reached last.
- The late tail was a handful of gated groups whose registers lay in several regions. The
  prefetcher's ``high_word`` gate clocked registers in both columns and the channel from one
  buffer, and its latest register came at 3.672 ns, 0.674 ns after the median. The decode and
  packer gates were 0.2 to 0.5 ns late the same way. SRAM 1's clock pin was 0.563 ns ahead of
  the registers' median, against the 0.15 ns that the read path wants.
- The top's registers were within 0.25 ns of their median but for 104 of 5,642. Its latest,
  four ``u_reset_sequencer`` registers at 0.55 ns after the median, hang on a south-strip branch
  that runs 1.4 mm east and back, with two repeaters added after the strip was balanced. Its
  earliest are whole gated groups 0.15 to 0.25 ns early, which the routed ECO moved only by
  their root.

What changed
------------

- Partition tree (``flow/bpf_partition/clock_tree.tcl``): trunks from the port buffer along the
  south strip and up each column, with a buffer every 400 um, to roots in six regions (south
  strip, the two columns, the middle channel and the two halves of the upper region); a
  registers root and a gates root in each. Each clock gate is copied for every region its
  registers lie in, and for every 500 um within one, and placed among them. Gated branches are
  padded to the 90th percentile, every root is delayed to the latest, and the SRAM pins join
  near their faces as before.
- Partition wire estimate (``flow/bpf_partition/layer_rc.tcl``, generated by
  ``scripts/fit_layer_rc.py`` from run partition 14): each layer's resistance and capacitance
  fitted to the extraction of 32,020 nets against their global-route length, scaled to each
  corner by the extraction factors. The platform's values gave 18% more capacitance than
  extraction at nominal scale, the fit 3%.
- Routed balance (``flow/bpf_partition/rebalance.tcl`` and the top's): on the extracted wires,
  every root is delayed to the latest, then every gate and SRAM pin still more than 0.08 ns
  early gets delay stages in front of it. The top also brings its four block pins to the
  latest.
- Top tree: each strip is cut into one stretch per partition column, each with its own roots
  on a trunk along the strip.
- Routed ECO: the incremental global route now starts before the rebalance. In trial 15a a
  delay stage whose cells the legalizer left in place got no wire, which the final stage did
  not notice (an open clock net; the listing's parasitics check found it).

Partition trials
----------------

Trial 15a has the new tree on the platform's wire estimate, trial 15b the new tree on the
fitted one, and trial 15c adds small delay stages (``sg13g2_buf_2``) in place of full clock
buffers. All ran by ``make`` in scratch worktrees, on 4 threads: 15a and 15b from synthesis,
15c from the clock tree on 15b's stitched database. Arrivals are late arrivals at slow; at the
tree stage and at global route on the flow's estimate, after routing on the flow's extraction
scaled to slow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 14
     - Trial 15a
     - Trial 15b
     - Trial 15c
   * - Registers at the tree stage (estimate)
     - 2.333 to 3.329 ns, median 2.569
     - 2.451 to 2.815 ns, median 2.615
     - 2.438 to 2.849 ns, median 2.641
     - 2.424 to 2.845 ns, median 2.637
   * - Sinks at global route (estimate)
     - 2.430 to 3.870 ns, 826 registers outside median +/- 0.25 ns
     - 2.472 to 2.921 ns, none outside
     - 2.430 to 2.891 ns, none outside
     - not read
   * - Setup after global-route repair
     - -0.457 ns
     - -0.090 ns
     - +0.209 ns
     - not read
   * - Sinks routed, before the ECO
     - 2.436 to 3.672 ns
     - 2.430 to 2.933 ns
     - 2.349 to 2.900 ns
     - not read
   * - Registers, final
     - 2.713 to 3.672 ns, median 2.998
     - 2.560 to 2.933 ns, median 2.769
     - 2.539 to 2.900 ns, median 2.700
     - 2.572 to 2.981 ns, median 2.755
   * - All sinks, final spread
     - 1.236 ns
     - 0.464 ns
     - 0.419 ns
     - 0.409 ns
   * - SRAM pins against the median, final
     - -0.563 to -0.128 ns
     - -0.300 to -0.027 ns
     - -0.220 to -0.002 ns
     - -0.153 to +0.078 ns
   * - Setup / hold, flow's final report
     - +0.213 / +0.051 ns
     - +0.130 / +0.043 ns
     - +0.323 / +0.092 ns
     - +0.172 / +0.069 ns
   * - Hold buffers
     - 3,868 (9.59% of cell area)
     - 2,538 (6.54%)
     - 2,692 (6.91%)
     - 2,682 (7.00%)
   * - Clock buffers and gates
     - 1,983 and 78
     - 1,841 and 161
     - 1,809 and 162
     - not counted
   * - Power on the workload, clock share (sign-off)
     - 18.19 mW, 12.64 mW clock
     - not run
     - 21.03 mW, 15.52 mW clock
     - 15.88 mW, 10.37 mW clock

The spread alone cost about 1,200 of partition 14's 3,868 hold buffers: early launch into late
capture inside the partition, which the new tree no longer has.

Trial 15b read by sign-off (``signoff run`` beside the top's flow): 28 checks passed, setup
+0.309 ns at slow and hold +0.092 ns at fast, and ``record`` failed only because the cell
area (-3.3%), wire length (-4.9%) and power (+15.7%) moved from the recorded release figures.
Its clock power rose by 2.9 mW: about 300 delay stages and 84 gate copies, every stage a full
clock buffer. Trial 15c's small delay stages took the clock to 10.37 mW, 2.27 mW under
partition 14, with the spread unchanged. Its SRAM 3 pin ended 0.078 ns after the median: the
SRAM taps still counted a stage as 0.1 ns where the small stages gave 0.123 ns, and a tap just
before the target could only take a whole stage more. The taps now count the measured stage
delay and weigh the arrival that whole stages reach, and look 400 um round the pin (trial
15d).

Trial 15d is the partition on the scripts as committed (commit 80bfa1e), from the clock tree
on 15b's stitched database, read by a full ``signoff run``: 28 checks passed and ``record``
failed only on the moved figures (power 15.93 mW against the recorded 18.19 mW, wire length
-5.5%, cell area -5.2%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 15d
   * - SRAM pins at the tree stage, against their target
     - -0.105 to +0.017 ns (15c: -0.120 to +0.139 ns)
   * - Registers, final
     - 2.510 to 2.977 ns, median 2.716, 5,133 of 5,136 within median +/- 0.25 ns
   * - All sinks, final spread
     - 0.483 ns
   * - SRAM pins against the median, final
     - -0.222 to -0.137 ns
   * - Sign-off setup at slow / hold at fast
     - +0.253 / +0.090 ns
   * - Hold buffers
     - 2,579 (6.75% of cell area)
   * - Clock buffers and gates
     - 1,817 (322 of them delay stages) and 162
   * - Power on the workload, clock share (sign-off)
     - 15.93 mW, 10.41 mW clock

Its spread grew by 0.07 ns against 15c's at the early end: a few ungated upper-region
registers whose leaves the routed balance does not pad (the routed pass pads roots, gates and
SRAM pins only) came at 2.510 to 2.569 ns. The latest are the prefetcher's gate copies in the
east column at 2.98 ns.

Top trial
---------

Trial top 14 is the top's flow by ``make`` in a scratch worktree on trial partition 15b's
views, read by sign-off's parasitic, slack, clock, electrical, routing, antenna, placement and
macro checks only, and by the flat checks with trial partition 15b's sign-off netlist and
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 13
     - Trial top 14
   * - Registers at the tree stage (estimate)
     - 4.021 to 4.673 ns, 52 outside median +/- 0.25 ns
     - 3.794 to 4.179 ns, 4 outside
   * - Partition pins, sign-off parasitics
     - 1.362 to 1.470 ns
     - 1.481 to 1.523 ns
   * - Registers, sign-off parasitics
     - 4.176 to 4.972 ns, 5,537 of 5,642 within median +/- 0.25 ns
     - 4.085 to 4.419 ns, all within
   * - Sign-off setup / hold
     - +0.060 / +0.067 ns
     - +0.079 / +0.036 ns
   * - Flat clock tree at slow: latest sink, skew
     - 5.102 ns, 1.344 ns (FAILED)
     - 4.419 ns, 0.498 ns (PASSED)
   * - Flat clock tree at fast: skew
     - 0.596 ns
     - 0.276 ns
   * - Flat timing: setup at slow, hold at fast
     - +0.060 / +0.047 ns
     - +0.079 / -0.006 ns (FAILED)

::

    Mode        Corner  Clock     Sinks            Min (ns)  Max (ns)  Skew (ns)  Clock slew (ns)
    func        slow    clk       26202 (16 SRAM)  3.547     4.419     0.498      no limit
    func        fast    clk       26202 (16 SRAM)  1.590     2.033     0.276      no limit
    FLAT CLOCK TREE PASSED

Two misses remained. The port buffer drove nine loads (the channel, the four partition trunks
and the south stretches' trunks and roots) against the kit's fanout limit of 8, which
sign-off's electrical check failed; the south stretches now hang on a feed buffer of their
own. Flat hold at fast missed by 0.006 ns on two input paths (``vid_valid`` and
``fm_wr_ready`` into south-strip registers): their input delay counts from the mean-arrival
register, which flat timing found in partition 3, 0.04 ns earlier at fast than the top's own
reference; the top's flow now repairs input hold against a minimum delay 0.1 ns lower.

Trial top 15 is the top on trial partition 15c's views with both fixes and the small delay
stages, read by the same sign-off checks and the flat checks with trial partition 15c's
sign-off netlist and parasitics. Every sign-off check that ran passed, electrical included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial top 14
     - Trial top 15
   * - Sign-off setup / hold
     - +0.079 / +0.036 ns
     - +0.055 / +0.036 ns
   * - Sign-off electrical
     - failed (port buffer fanout 9)
     - passed
   * - Flat clock tree at slow: latest sink, skew
     - 4.419 ns, 0.498 ns
     - 4.574 ns, 0.526 ns
   * - Flat clock tree at fast: skew
     - 0.276 ns
     - 0.231 ns
   * - Flat timing: setup at slow, hold at fast
     - +0.079 / -0.006 ns (FAILED)
     - +0.055 / +0.036 ns (PASSED)
   * - Hold buffers at the top
     - not counted
     - 2,494 (5.90% of cell area)

::

    Mode        Corner  Clock     Sinks            Min (ns)  Max (ns)  Skew (ns)  Clock slew (ns)
    func        slow    clk       26202 (16 SRAM)  3.662     4.574     0.526      no limit
    func        slow    ring_clk  77 (0 SRAM)      0.688     1.207     0.446      no limit
    func        fast    clk       26202 (16 SRAM)  1.570     1.966     0.231      no limit
    func        fast    ring_clk  77 (0 SRAM)      0.296     0.528     0.201      no limit
    FLAT CLOCK TREE PASSED

    Mode        Corner  Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)  Hold TNS (ns)
    func        slow    0.055           0.000           0.211          0.000
    func        fast    2.908           0.000           0.036          0.000
    scan_shift  slow    4.099           0.000           0.211          0.000
    scan_shift  fast    6.744           0.000           0.036          0.000
    FLAT TIMING PASSED

The ring clock's own skew rose from 0.202 to 0.446 ns at slow, still inside 0.7 ns; its small
tree was not looked at further.

Trial top 16 is the top on trial partition 15d's views, both on the scripts as committed
(commit 80bfa1e and later; the top's scripts did not change after commit 30bcd7e), read the
same way. It is the nearest this pass came to the clean run that release 1.1 needs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial top 16
   * - Sign-off setup / hold (nine checks, all passed)
     - +0.089 / +0.050 ns
   * - Flat clock tree at slow: latest sink, skew
     - 4.613 ns, 0.603 ns (PASSED)
   * - Flat clock tree at fast: skew
     - 0.270 ns
   * - Flat timing: setup at slow, hold at fast
     - +0.089 / +0.050 ns (PASSED)
   * - Hold buffers, partition and top
     - 6.74% and 5.86% of cell area (TARGET CHECK PASSED)

::

    Mode        Corner  Clock     Sinks            Min (ns)  Max (ns)  Skew (ns)  Clock slew (ns)
    func        slow    clk       26202 (16 SRAM)  3.628     4.613     0.603      no limit
    func        slow    ring_clk  77 (0 SRAM)      0.713     0.969     0.181      no limit
    func        fast    clk       26202 (16 SRAM)  1.550     1.983     0.270      no limit
    func        fast    ring_clk  77 (0 SRAM)      0.308     0.422     0.082      no limit
    FLAT CLOCK TREE PASSED

The skew of 0.603 ns leaves 0.1 ns of the 0.7 ns. Partition 15d's early ungated leaves
(0.2 ns before its median) set the early end, which the routed balance does not pad.

What was not run
----------------

- No clean ``make signoff`` of the new scripts has run yet, so release 1.1 is not made. The
  trials ran stage by stage in scratch worktrees; tops 14 and 15 sit on partitions 15b and
  15c, and only top 16 on 15d.
- The top trials were read by sign-off's parasitic, slack, clock, electrical, routing,
  antenna, placement and macro checks only: no DRC, LVS, IR drop, power or bench at the top.
- The port budget findings, the flat report and the documents' generated tables were not
  derived again from these trials; they still come from runs partition 14 and top 13.
- The recorded sign-off figures (``runs/signoff.csv``) were not written again; a run of the new
  scripts fails ``record`` on the moved power, wire length and cell area until they are.

Pictures: ``partition_eighth_pass.png`` (trial partition 15d) and ``top_eighth_pass.png``
(trial top 15), drawn by ``scripts/layout_picture.py``.

