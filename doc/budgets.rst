Bedstraw-BPF partition budgets
==============================

The four partitions are timed from one set of constraints (``constraints/bpf_partition.sdc``,
with the ``[[timing.port]]`` entries of ``signoff/bpf_partition.toml``). Every port budget
counts from the mean clock arrival at the partition's registers, so a budget is the share of
the cycle that the top level may take outside the partition. This document derives the
budgets from the floorplan and compares them with the outside parts measured on the routed
block, for every port group and all four instances.

Budgets
-------

With the 8.333 ns period and 0.25 ns of setup uncertainty, 8.083 ns of each cycle is left
for the path, whichever side of the pin it is on.

The first budgets came from the floorplan alone: the top station within about 400 um of the
pin, 1.0 ns for its clock-to-output and wire, 0.7 ns for the skew between the two trees and
0.3 ns of margin, 2.0 ns in all. Timed flat on runs partition 9 and top 9, several groups
took more: the frame-memory and plane groups run through logic of the north strip's arbiter
and of the DMD port up to 1.5 mm from the pin, and the top's stations got the clock up to
0.7 ns after the partition's registers. Each group's setup budget is now its worst outside
part over the four instances in those runs plus the 0.7 ns skew budget, rounded up to 0.1 ns
and never under 2.0 ns. On sign-off's netlist and parasitics of run partition 9, the
partition's own paths had at least 3.7 ns of slack to each of these ports against 2.0 ns,
so each keeps at least 0.8 ns under its new budget (plane_valid 0.82 ns, the gate enable of
``fmr_data`` 1.01 ns, ``fmw_data`` 1.24 ns; session of one corner at slow, read on
commit 49e2ca9's constraints).

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside, setup (ns)
     - Outside, hold (ns)
     - Derivation
   * - ``pix_valid``, ``pix_data``
     - 2.8
     - 0.0
     - 2.01 ns measured at ``pix_data[1]`` of u_partition_1, plus 0.7 ns.
   * - ``pix_ready``
     - 2.9
     - 0.0
     - 2.15 ns measured at u_partition_2, plus 0.7 ns.
   * - ``fmw_ready``
     - 2.3
     - 0.0
     - 1.59 ns measured at u_partition_3, plus 0.7 ns.
   * - ``fmw_valid``, ``fmw_kind``, ``fmw_addr``, ``fmw_data``
     - 5.1
     - 0.0
     - 4.31 ns measured at ``fmw_valid`` of u_partition_2, through the write slice's skid
       select, plus 0.7 ns.
   * - ``fmr_req_ready``, ``fmr_data_valid``, ``fmr_data_kind``, ``fmr_data``
     - 4.7
     - 0.0
     - 3.97 ns measured at ``fmr_data[72]`` of u_partition_3, from the arbiter's read data
       register across the north strip, plus 0.7 ns.
   * - ``fmr_req_valid``, ``fmr_req_kind``, ``fmr_req_addr``
     - 3.1
     - 0.0
     - 2.39 ns measured at ``fmr_req_addr[0]`` of u_partition_2, plus 0.7 ns.
   * - ``fetch_valid``, ``fetch_slot``, ``fetch_buffer``, ``fetch_color``, ``fetch_block``
     - 2.4
     - 0.0
     - 1.63 ns measured at u_partition_2, plus 0.7 ns.
   * - ``fetch_done``
     - 2.4
     - 0.0
     - 1.66 ns measured at u_partition_0, plus 0.7 ns.
   * - ``load_valid``, ``load_slot``, ``load_plane``
     - 2.6
     - 0.0
     - 1.81 ns measured at ``load_plane[0]`` of u_partition_3, plus 0.7 ns.
   * - ``plane_valid``, ``plane_data``
     - 5.8
     - 0.0
     - 5.08 ns measured at ``plane_valid`` of u_partition_0, into the DMD port's slice
       logic, plus 0.7 ns.
   * - ``frame_start``, ``frame_residual``
     - 2.8
     - 0.0
     - 2.06 ns measured at ``frame_residual`` of u_partition_3, plus 0.7 ns.
   * - ``wr_idle``
     - 2.4
     - 0.0
     - 1.66 ns measured at u_partition_0, plus 0.7 ns.
   * - ``rst_n``
     - 2.4
     - 0.0
     - 1.61 ns measured at u_partition_2, plus 0.7 ns.
   * - every other port except ``err_*`` and scan (``first_partition``, ``scan_en``,
       ``scan_mode``)
     - 2.0
     - 0.0
     - The first derivation above; these ports are held constant by case analysis in both
       modes.
   * - ``err_in*``
     - 3.8
     - 0.0
     - The driving partition takes 3.0 ns (clock-to-output and a buffered run of up to
       1.4 mm to its east pin), the 40 um channel 0.1 ns and the skew 0.7 ns.
   * - ``err_out*``
     - 5.08
     - 0.0
     - The channel takes 0.1 ns, the skew 0.7 ns, and the receiving partition 4.28 ns for
       its adder, saturation, split and setup.
   * - ``scan_in*``, ``scan_out*``
     - half the period
     - 0.0
     - The chains are fed through the top from its west edge, up to 5.6 mm away. This is
       20 ns in ``scan_shift``; the sign-off configuration gives the same.

The two ``err_*`` budgets add up to 8.88 ns, which is the 8.083 ns of the cycle with the
channel and the skew counted on both sides. Hold budgets stay at 0.0 ns, as the Findings
section explains.

How the outside part is measured
--------------------------------

The outside part is measured on the routed block, with both netlists read flat and each
level's extracted parasitics, the clocks propagated and 5% on-chip variation. Setup is
measured at the slow corner and hold at the fast corner. The functional groups are measured
in ``func`` and the scan ports in ``scan_shift``.

For an input, the outside part is the arrival at the first cell inside the partition, less
the mean clock arrival at that partition's registers. It is the sum of the clock arrival
difference (the top register's clock against the partition mean) and the data part (the top
register's clock-to-output and the wire to the pin). For an output, the outside part is
what the top takes of the cycle, counted back from the required time at the partition's
output buffer. It is the sum of the clock arrival difference (the partition mean against the
capturing register's clock) and the data part (the wire, any logic before the capturing
register, and its setup). Hold is measured the same way with early arrivals and the hold
requirement, and the budget is then a lower bound.

Both figures include the partition's own wire between the pin and its port buffer. The
margin is the budget less the outside part for setup, and the outside part less the budget
for hold. A group is a finding when its least margin over the four instances is negative or
smaller than the 0.7 ns skew budget.

Setup at the slow corner
------------------------

The worst outside part of each group in each instance, in ns.

.. begin generated table budget_setup

Written by ``scripts/port_budgets.py`` from ``scripts/flat_sessions.py report`` on the netlists
and parasitics of runs partition 22 and top 23, with the budgets of
``constraints/bpf_partition.sdc`` and ``signoff/bpf_partition.toml``.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ns)
     - Partition 0
     - Partition 1
     - Partition 2
     - Partition 3
     - Least margin (ns)
   * - ``pix`` input
     - 2.80
     - 0.97
     - 1.57
     - 1.47
     - 1.49
     - 1.23
   * - ``pix`` output
     - 2.90
     - 1.93
     - 2.54
     - 2.34
     - 2.04
     - 0.36
   * - ``fmw`` input
     - 2.30
     - 0.91
     - 0.85
     - 1.32
     - 1.06
     - 0.98
   * - ``fmw`` output
     - 5.10
     - 2.82
     - 2.95
     - 2.63
     - 2.70
     - 2.15
   * - ``fmr`` input
     - 4.70
     - 3.28
     - 2.09
     - 2.13
     - 3.09
     - 1.42
   * - ``fmr`` output
     - 3.10
     - 2.52
     - 2.69
     - 2.43
     - 2.77
     - 0.33
   * - ``fetch`` input
     - 2.40
     - 1.47
     - 0.93
     - 1.43
     - 1.06
     - 0.93
   * - ``fetch`` output
     - 2.40
     - 1.16
     - 1.17
     - 0.91
     - 1.81
     - 0.59
   * - ``load`` input
     - 2.60
     - 1.44
     - 0.91
     - 1.32
     - 1.13
     - 1.16
   * - ``plane`` output
     - 5.80
     - 5.04
     - 4.49
     - 3.17
     - 4.18
     - 0.76
   * - ``frame`` input
     - 2.80
     - 1.48
     - 0.94
     - 1.34
     - 1.48
     - 1.32
   * - ``wr_idle`` output
     - 2.40
     - 1.41
     - 0.83
     - 2.11
     - 1.93
     - 0.29
   * - ``err_in`` input
     - 3.80
     - none
     - 0.96
     - 1.04
     - 0.91
     - 2.75
   * - ``err_out`` output
     - 5.08
     - 3.96
     - 4.04
     - 3.91
     - none
     - 1.04
   * - ``rst_n`` input
     - 2.40
     - 0.96
     - 1.21
     - 1.31
     - 1.20
     - 1.09
   * - ``scan`` input
     - 20.00
     - 2.58
     - 3.24
     - 4.19
     - 5.16
     - 14.84
   * - ``scan`` output
     - 20.00
     - 2.08
     - 2.96
     - 4.16
     - 5.06
     - 14.94

.. end generated table budget_setup

Hold at the fast corner
-----------------------

The least outside part of each group in each instance, in ns.

.. begin generated table budget_hold

Written by ``scripts/port_budgets.py`` from ``scripts/flat_sessions.py report`` on the netlists
and parasitics of runs partition 22 and top 23, with the budgets of
``constraints/bpf_partition.sdc`` and ``signoff/bpf_partition.toml``.

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (ns)
     - Partition 0
     - Partition 1
     - Partition 2
     - Partition 3
     - Least margin (ns)
   * - ``pix`` input
     - 0.00
     - 0.05
     - 0.15
     - 0.15
     - 0.18
     - 0.05
   * - ``pix`` output
     - 0.00
     - 0.18
     - 0.50
     - 0.17
     - 0.46
     - 0.17
   * - ``fmw`` input
     - 0.00
     - 0.15
     - 0.14
     - 0.25
     - 0.20
     - 0.14
   * - ``fmw`` output
     - 0.00
     - 0.12
     - 0.16
     - 0.13
     - 0.13
     - 0.12
   * - ``fmr`` input
     - 0.00
     - 0.15
     - 0.11
     - 0.21
     - 0.20
     - 0.11
   * - ``fmr`` output
     - 0.00
     - 0.26
     - 0.31
     - 0.22
     - 0.23
     - 0.22
   * - ``fetch`` input
     - 0.00
     - 0.10
     - 0.03
     - 0.07
     - 0.13
     - 0.03
   * - ``fetch`` output
     - 0.00
     - 0.25
     - 0.24
     - 0.16
     - 0.42
     - 0.16
   * - ``load`` input
     - 0.00
     - 0.20
     - 0.04
     - 0.06
     - 0.12
     - 0.04
   * - ``plane`` output
     - 0.00
     - 0.31
     - 0.30
     - 0.30
     - 0.18
     - 0.18
   * - ``frame`` input
     - 0.00
     - 0.10
     - 0.03
     - 0.07
     - 0.16
     - 0.03
   * - ``wr_idle`` output
     - 0.00
     - 0.31
     - 0.15
     - 0.53
     - 0.45
     - 0.15
   * - ``err_in`` input
     - 0.00
     - none
     - 0.10
     - 0.11
     - 0.06
     - 0.06
   * - ``err_out`` output
     - 0.00
     - 0.63
     - 0.64
     - 0.60
     - none
     - 0.60
   * - ``rst_n`` input
     - 0.00
     - 0.14
     - 0.16
     - 0.29
     - 0.23
     - 0.14
   * - ``scan`` input
     - 0.00
     - -0.01
     - 0.13
     - 0.41
     - 0.73
     - -0.01
   * - ``scan`` output
     - 0.00
     - 0.20
     - 0.44
     - 0.73
     - 0.89
     - 0.20

.. end generated table budget_hold

Worst paths
-----------

The worst port of each group, in the instance with the least margin, split into the clock
arrival difference and the data part. A scan port is fed from or to a top port, whose
arrival is set by the top's own constraints, so it has no split.

.. begin generated table budget_split

Written by ``scripts/port_budgets.py`` from ``scripts/flat_sessions.py report`` on the netlists
and parasitics of runs partition 22 and top 23, with the budgets of
``constraints/bpf_partition.sdc`` and ``signoff/bpf_partition.toml``.

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Instance
     - Port
     - Outside (ns)
     - Clock (ns)
     - Data (ns)
     - Top register or port
   * - ``pix`` input
     - setup
     - u_partition_1
     - ``pix_data[10]``
     - 1.57
     - 0.07
     - 1.50
     - ``gen_station[1].u_pixel_station/out_data[10]$_DFF_PN0_/CLK``
   * - ``pix`` input
     - hold
     - u_partition_0
     - ``pix_data[4]``
     - 0.05
     - -0.13
     - 0.18
     - ``gen_station[0].u_pixel_station/out_data[4]$_DFF_PN0_/CLK``
   * - ``pix`` output
     - setup
     - u_partition_1
     - ``pix_ready``
     - 2.54
     - 0.96
     - 1.58
     - ``gen_station[1].u_pixel_station/gen_gated.u_main_gate/u_cell/GATE``
   * - ``pix`` output
     - hold
     - u_partition_2
     - ``pix_ready``
     - 0.17
     - -0.07
     - 0.25
     - ``gen_station[2].u_pixel_station/in_ready$_DFF_PN0_/D``
   * - ``fmw`` input
     - setup
     - u_partition_2
     - ``fmw_ready``
     - 1.32
     - 0.25
     - 1.07
     - ``gen_station[2].u_write_station/in_ready$_DFF_PN0_/CLK``
   * - ``fmw`` input
     - hold
     - u_partition_1
     - ``fmw_ready``
     - 0.14
     - -0.10
     - 0.23
     - ``gen_station[1].u_write_station/in_ready$_DFF_PN0_/CLK``
   * - ``fmw`` output
     - setup
     - u_partition_1
     - ``fmw_data[21]``
     - 2.95
     - 0.32
     - 2.63
     - ``gen_station[1].u_write_station/out_data[21]$_DFF_PN0_/D``
   * - ``fmw`` output
     - hold
     - u_partition_0
     - ``fmw_data[95]``
     - 0.12
     - -0.07
     - 0.19
     - ``gen_station[0].u_write_station/skid_data[95]$_DFF_PN0_/D``
   * - ``fmr`` input
     - setup
     - u_partition_0
     - ``fmr_data[27]``
     - 3.28
     - 0.14
     - 3.14
     - ``u_fm_arbiter/read_data[27]$_DFF_PN0_/CLK``
   * - ``fmr`` input
     - hold
     - u_partition_1
     - ``fmr_req_ready``
     - 0.11
     - -0.10
     - 0.22
     - ``gen_station[1].u_read_request_station/in_ready$_DFF_PN0_/CLK``
   * - ``fmr`` output
     - setup
     - u_partition_3
     - ``fmr_req_addr[3]``
     - 2.77
     - 0.22
     - 2.55
     - ``gen_station[3].u_read_request_station/out_data[3]$_DFF_PN0_/D``
   * - ``fmr`` output
     - hold
     - u_partition_2
     - ``fmr_req_addr[3]``
     - 0.22
     - -0.05
     - 0.27
     - ``gen_station[2].u_read_request_station/skid_data[3]$_DFF_PN0_/D``
   * - ``fetch`` input
     - setup
     - u_partition_0
     - ``fetch_buffer``
     - 1.47
     - 0.28
     - 1.19
     - ``gen_station[0].u_fetch_register/data_out[6]$_DFF_PN0_/CLK``
   * - ``fetch`` input
     - hold
     - u_partition_1
     - ``fetch_slot``
     - 0.03
     - -0.15
     - 0.18
     - ``gen_station[1].u_fetch_register/data_out[7]$_DFF_PN0_/CLK``
   * - ``fetch`` output
     - setup
     - u_partition_3
     - ``fetch_done``
     - 1.81
     - 0.33
     - 1.49
     - ``gen_station[3].u_status_register/data_out[0]$_DFF_PN0_/D``
   * - ``fetch`` output
     - hold
     - u_partition_2
     - ``fetch_done``
     - 0.16
     - -0.07
     - 0.23
     - ``gen_station[2].u_status_register/data_out[0]$_DFF_PN0_/D``
   * - ``load`` input
     - setup
     - u_partition_0
     - ``load_plane[2]``
     - 1.44
     - 0.27
     - 1.17
     - ``gen_station[0].u_load_register/data_out[2]$_DFF_PN0_/CLK``
   * - ``load`` input
     - hold
     - u_partition_1
     - ``load_slot``
     - 0.04
     - -0.15
     - 0.19
     - ``gen_station[1].u_load_register/data_out[3]$_DFF_PN0_/CLK``
   * - ``plane`` output
     - setup
     - u_partition_0
     - ``plane_valid``
     - 5.04
     - 0.73
     - 4.32
     - ``u_dmd_port/u_word_gate/u_cell/GATE``
   * - ``plane`` output
     - hold
     - u_partition_3
     - ``plane_data[22]``
     - 0.18
     - -0.05
     - 0.24
     - ``u_dmd_port/dmd_data[142]$_DFF_PN0_/D``
   * - ``frame`` input
     - setup
     - u_partition_0
     - ``frame_residual``
     - 1.48
     - 0.26
     - 1.22
     - ``gen_station[0].u_frame_register/data_out[0]$_DFF_PN0_/CLK``
   * - ``frame`` input
     - hold
     - u_partition_1
     - ``frame_start``
     - 0.03
     - -0.15
     - 0.18
     - ``gen_station[1].u_frame_register/data_out[1]$_DFF_PN0_/CLK``
   * - ``wr_idle`` output
     - setup
     - u_partition_2
     - ``wr_idle``
     - 2.11
     - 0.21
     - 1.90
     - ``gen_station[2].u_status_register/data_out[1]$_DFF_PN0_/D``
   * - ``wr_idle`` output
     - hold
     - u_partition_1
     - ``wr_idle``
     - 0.15
     - -0.04
     - 0.19
     - ``gen_station[1].u_status_register/data_out[1]$_DFF_PN0_/D``
   * - ``err_in`` input
     - setup
     - u_partition_2
     - ``err_in[0]``
     - 1.04
     - 0.27
     - 0.78
     - ``u_partition_1/err_out[0]$_DFFE_PN0P_/CLK``
   * - ``err_in`` input
     - hold
     - u_partition_3
     - ``err_in[3]``
     - 0.06
     - -0.16
     - 0.22
     - ``u_partition_2/err_out[3]$_DFFE_PN0P_/CLK``
   * - ``err_out`` output
     - setup
     - u_partition_1
     - ``err_out_parity``
     - 4.04
     - 0.33
     - 3.71
     - ``u_partition_2/column[3]$_DFFE_PN0P_/D``
   * - ``err_out`` output
     - hold
     - u_partition_2
     - ``err_out_valid``
     - 0.60
     - -0.20
     - 0.80
     - ``u_partition_3/sum_valid$_DFF_PN0_/D``
   * - ``rst_n`` input
     - setup
     - u_partition_2
     - ``rst_n``
     - 1.31
     - 0.12
     - 1.19
     - ``gen_partition_reset[2].u_partition_reset_stage/stage$_DFF_P_/CLK``
   * - ``rst_n`` input
     - hold
     - u_partition_0
     - ``rst_n``
     - 0.14
     - -0.12
     - 0.26
     - ``gen_partition_reset[0].u_partition_reset_stage/stage$_DFF_P_/CLK``
   * - ``scan`` input
     - setup
     - u_partition_3
     - ``scan_in[1]``
     - 5.16
     - 
     - 
     - top port
   * - ``scan`` input
     - hold
     - u_partition_0
     - ``scan_in[3]``
     - -0.01
     - 
     - 
     - top port
   * - ``scan`` output
     - setup
     - u_partition_3
     - ``scan_out[2]``
     - 5.06
     - 
     - 
     - top port
   * - ``scan`` output
     - hold
     - u_partition_0
     - ``scan_out[0]``
     - 0.20
     - 
     - 
     - top port

.. end generated table budget_split

Diffuser error hop
------------------

The hop is the wire delay from a partition's ``err_out`` buffer to the first cell behind
the neighbour's ``err_in``, at the slow corner. ``err_in`` of partition 0 is tied at the top
and ``err_out`` of partition 3 has no load, so neither is timed.

.. begin generated table budget_hop

Written by ``scripts/port_budgets.py`` from ``scripts/flat_sessions.py report`` on the netlists
and parasitics of runs partition 22 and top 23, with the budgets of
``constraints/bpf_partition.sdc`` and ``signoff/bpf_partition.toml``.

.. list-table::
   :header-rows: 1

   * - Neighbours
     - Hop (ns)
     - err_out outside (ns)
     - err_in outside (ns)
   * - u_partition_0 to u_partition_1
     - 0.007
     - 3.96
     - 0.96
   * - u_partition_1 to u_partition_2
     - 0.007
     - 4.04
     - 1.04
   * - u_partition_2 to u_partition_3
     - 0.007
     - 3.91
     - 0.91

.. end generated table budget_hop

Findings
--------

The setup budgets above were set from the outside parts of runs partition 9 and top 9, so on
those runs every setup margin was at least the 0.7 ns skew budget. On runs partition 11 and
top 10, whose top layout and trees differ, ``pix_ready`` kept 0.36 ns, ``plane_valid``
0.41 ns, and ``wr_idle`` took 2.45 ns outside against its 2.4 ns. These three setup findings
have not been acted on; the flat setup check finds no miss on them. A
trial of the partition with the three budgets raised to that run's outside part plus 0.7 ns
(3.3, 6.1 and 3.2 ns; trial partition 12, not committed as a run) placed and clocked the
partition differently, and sign-off then read setup -0.050 ns from ``err_in[2]`` into the
diffuser, a clock edge of 153.5 ps at one register against 150 ps, and one net at antenna
ratio 231, all of which pass on partition 11. The budgets stay at run 9's derivation for
release 1.0 and release 1.1. On runs partition 14 and top 13 of release 1.0 the three read
0.36 ns, 0.44 ns and 2.43 ns (-0.03 ns against 2.4 ns). On runs partition 16 and top 17 of
release 1.1, whose tables stand here, the new clock trees moved the margins: ``wr_idle`` is no
longer a setup finding, ``pix_ready`` keeps 0.46 ns and ``plane_valid`` 0.59 ns, and
``fmr_req_addr[0]`` (0.44 ns), ``fetch_block[0]`` (0.57 ns) and ``rst_n`` (0.66 ns) are new
setup findings. The findings stand in ``signoff/pending`` under ``port_budgets``.

Every group is a finding at hold, because the rule asks a hold margin of at least the skew
budget and the measured outside parts at fast lie less than 0.7 ns above the lower bound of
0.0 ns. In release 1.0 two outputs of u_partition_0 lay below it (``fmw_addr[9]`` at
-0.08 ns and ``fmr_req_addr[2]`` at -0.10 ns), where the top's capturing register got the
clock after the partition's mean by more than the wire's delay and the partition's own output
path covered the rest. With release 1.1's trees none lies below it: the smallest margins are
``scan_in[2]`` of u_partition_0 in ``scan_shift`` (+0.001 ns, shown as 0.00), ``fetch_buffer``
(0.02 ns) and ``load_valid`` (0.03 ns). These findings are not acted on, for three reasons:

- the outside part measured flat already holds the clock arrival difference between the
  top's register and the partition's registers, so the skew would be counted twice;
- the top's hold repair brings each boundary path to its margin on the partition's timing
  views, and flat timing (``make own-checks``) checks every boundary path of the four
  instances at both corners in both modes, with the 5% derates, where hold is met;
- a hold budget of -0.7 ns in the partition constraints would make the partition add about
  0.7 ns at fast on each of its 408 boundary signal pins, several delay cells each, against
  the hold-buffer limit of 10% of cell area that the partition already nears.

They stay listed below, in the integration notes and in the release note.

.. begin generated table budget_findings

Written by ``scripts/port_budgets.py`` from ``scripts/flat_sessions.py report`` on the netlists
and parasitics of runs partition 22 and top 23, with the budgets of
``constraints/bpf_partition.sdc`` and ``signoff/bpf_partition.toml``.

- ``pix`` input, hold in func: 0.05 ns of margin at ``pix_data[4]`` of u_partition_0, less than
  the 0.7 ns skew budget.
- ``pix`` output, setup in func: 0.36 ns of margin at ``pix_ready`` of u_partition_1, less than
  the 0.7 ns skew budget.
- ``pix`` output, hold in func: 0.17 ns of margin at ``pix_ready`` of u_partition_2, less than
  the 0.7 ns skew budget.
- ``fmw`` input, hold in func: 0.14 ns of margin at ``fmw_ready`` of u_partition_1, less than
  the 0.7 ns skew budget.
- ``fmw`` output, hold in func: 0.12 ns of margin at ``fmw_data[95]`` of u_partition_0, less
  than the 0.7 ns skew budget.
- ``fmr`` input, hold in func: 0.11 ns of margin at ``fmr_req_ready`` of u_partition_1, less
  than the 0.7 ns skew budget.
- ``fmr`` output, setup in func: 0.33 ns of margin at ``fmr_req_addr[3]`` of u_partition_3,
  less than the 0.7 ns skew budget.
- ``fmr`` output, hold in func: 0.22 ns of margin at ``fmr_req_addr[3]`` of u_partition_2, less
  than the 0.7 ns skew budget.
- ``fetch`` input, hold in func: 0.03 ns of margin at ``fetch_slot`` of u_partition_1, less
  than the 0.7 ns skew budget.
- ``fetch`` output, setup in func: 0.59 ns of margin at ``fetch_done`` of u_partition_3, less
  than the 0.7 ns skew budget.
- ``fetch`` output, hold in func: 0.16 ns of margin at ``fetch_done`` of u_partition_2, less
  than the 0.7 ns skew budget.
- ``load`` input, hold in func: 0.04 ns of margin at ``load_slot`` of u_partition_1, less than
  the 0.7 ns skew budget.
- ``plane`` output, hold in func: 0.18 ns of margin at ``plane_data[22]`` of u_partition_3,
  less than the 0.7 ns skew budget.
- ``frame`` input, hold in func: 0.03 ns of margin at ``frame_start`` of u_partition_1, less
  than the 0.7 ns skew budget.
- ``wr_idle`` output, setup in func: 0.29 ns of margin at ``wr_idle`` of u_partition_2, less
  than the 0.7 ns skew budget.
- ``wr_idle`` output, hold in func: 0.15 ns of margin at ``wr_idle`` of u_partition_1, less
  than the 0.7 ns skew budget.
- ``err_in`` input, hold in func: 0.06 ns of margin at ``err_in[3]`` of u_partition_3, less
  than the 0.7 ns skew budget.
- ``err_out`` output, hold in func: 0.60 ns of margin at ``err_out_valid`` of u_partition_2,
  less than the 0.7 ns skew budget.
- ``rst_n`` input, hold in func: 0.14 ns of margin at ``rst_n`` of u_partition_0, less than the
  0.7 ns skew budget.
- ``scan`` input, hold in scan_shift: the outside takes -0.01 ns at ``scan_in[3]`` of
  u_partition_0, against a budget of 0.00 ns (-0.01 ns).
- ``scan`` output, hold in scan_shift: 0.20 ns of margin at ``scan_out[0]`` of u_partition_0,
  less than the 0.7 ns skew budget.

.. end generated table budget_findings

Regenerating the tables
-----------------------

``make flat-report`` runs the four flat sessions (about 1.3 GB each, one at a time) on the
sign-off netlists and parasitics of both levels, and ``make port-budgets`` writes the tables
of this document and the summary in the integration notes. Set ``DOC_RUNS`` to the runs
that wrote the netlists. Run both again whenever you change the floorplan or the clock tree
of either level, because every outside part depends on both.
