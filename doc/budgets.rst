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
and parasitics of runs partition 23 and top 24, with the budgets of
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
     - 1.43
     - 1.65
     - 1.68
     - 1.41
     - 1.12
   * - ``pix`` output
     - 2.90
     - 2.03
     - 2.27
     - 2.28
     - 2.06
     - 0.62
   * - ``fmw`` input
     - 2.30
     - 0.79
     - 0.92
     - 1.13
     - 1.16
     - 1.14
   * - ``fmw`` output
     - 5.10
     - 2.69
     - 2.64
     - 2.56
     - 2.66
     - 2.41
   * - ``fmr`` input
     - 4.70
     - 3.35
     - 2.42
     - 2.43
     - 3.09
     - 1.35
   * - ``fmr`` output
     - 3.10
     - 2.43
     - 2.63
     - 2.28
     - 2.31
     - 0.47
   * - ``fetch`` input
     - 2.40
     - 1.24
     - 1.14
     - 1.39
     - 1.54
     - 0.85
   * - ``fetch`` output
     - 2.40
     - 1.30
     - 1.06
     - 0.79
     - 1.12
     - 1.10
   * - ``load`` input
     - 2.60
     - 1.20
     - 1.15
     - 1.36
     - 1.39
     - 1.21
   * - ``plane`` output
     - 5.80
     - 5.13
     - 4.22
     - 3.13
     - 4.14
     - 0.67
   * - ``frame`` input
     - 2.80
     - 1.43
     - 1.22
     - 1.19
     - 1.36
     - 1.37
   * - ``wr_idle`` output
     - 2.40
     - 1.38
     - 0.80
     - 0.86
     - 1.99
     - 0.41
   * - ``err_in`` input
     - 3.80
     - none
     - 1.10
     - 0.93
     - 0.90
     - 2.70
   * - ``err_out`` output
     - 5.08
     - 4.10
     - 3.94
     - 3.90
     - none
     - 0.98
   * - ``rst_n`` input
     - 2.40
     - 1.13
     - 1.32
     - 1.40
     - 1.49
     - 0.91
   * - ``scan`` input
     - 20.00
     - 2.47
     - 3.32
     - 4.35
     - 4.93
     - 15.07
   * - ``scan`` output
     - 20.00
     - 2.11
     - 3.00
     - 4.26
     - 4.81
     - 15.19

.. end generated table budget_setup

Hold at the fast corner
-----------------------

The least outside part of each group in each instance, in ns.

.. begin generated table budget_hold

Written by ``scripts/port_budgets.py`` from ``scripts/flat_sessions.py report`` on the netlists
and parasitics of runs partition 23 and top 24, with the budgets of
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
     - 0.08
     - 0.18
     - 0.17
     - 0.19
     - 0.08
   * - ``pix`` output
     - 0.00
     - 0.18
     - 0.52
     - 0.20
     - 0.26
     - 0.18
   * - ``fmw`` input
     - 0.00
     - 0.13
     - 0.16
     - 0.20
     - 0.23
     - 0.13
   * - ``fmw`` output
     - 0.00
     - 0.20
     - 0.19
     - 0.05
     - 0.10
     - 0.05
   * - ``fmr`` input
     - 0.00
     - 0.17
     - 0.07
     - 0.19
     - 0.15
     - 0.07
   * - ``fmr`` output
     - 0.00
     - 0.28
     - 0.28
     - 0.21
     - 0.19
     - 0.19
   * - ``fetch`` input
     - 0.00
     - 0.14
     - 0.09
     - 0.10
     - 0.20
     - 0.09
   * - ``fetch`` output
     - 0.00
     - 0.23
     - 0.17
     - 0.13
     - 0.23
     - 0.13
   * - ``load`` input
     - 0.00
     - 0.16
     - 0.11
     - 0.08
     - 0.21
     - 0.08
   * - ``plane`` output
     - 0.00
     - 0.37
     - 0.15
     - 0.34
     - 0.15
     - 0.15
   * - ``frame`` input
     - 0.00
     - 0.15
     - 0.18
     - 0.14
     - 0.26
     - 0.14
   * - ``wr_idle`` output
     - 0.00
     - 0.33
     - 0.12
     - 0.15
     - 0.51
     - 0.12
   * - ``err_in`` input
     - 0.00
     - none
     - 0.15
     - 0.07
     - 0.06
     - 0.06
   * - ``err_out`` output
     - 0.00
     - 0.68
     - 0.60
     - 0.59
     - none
     - 0.59
   * - ``rst_n`` input
     - 0.00
     - 0.18
     - 0.20
     - 0.32
     - 0.31
     - 0.18
   * - ``scan`` input
     - 0.00
     - -0.02
     - 0.25
     - 0.40
     - 0.69
     - -0.02
   * - ``scan`` output
     - 0.00
     - 0.21
     - 0.39
     - 0.58
     - 0.83
     - 0.21

.. end generated table budget_hold

Worst paths
-----------

The worst port of each group, in the instance with the least margin, split into the clock
arrival difference and the data part. A scan port is fed from or to a top port, whose
arrival is set by the top's own constraints, so it has no split.

.. begin generated table budget_split

Written by ``scripts/port_budgets.py`` from ``scripts/flat_sessions.py report`` on the netlists
and parasitics of runs partition 23 and top 24, with the budgets of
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
     - u_partition_2
     - ``pix_data[13]``
     - 1.68
     - 0.21
     - 1.47
     - ``gen_station[2].u_pixel_station/out_data[13]$_DFF_PN0_/CLK``
   * - ``pix`` input
     - hold
     - u_partition_0
     - ``pix_data[1]``
     - 0.08
     - -0.10
     - 0.18
     - ``gen_station[0].u_pixel_station/out_data[1]$_DFF_PN0_/CLK``
   * - ``pix`` output
     - setup
     - u_partition_2
     - ``pix_ready``
     - 2.28
     - 0.72
     - 1.56
     - ``gen_station[2].u_pixel_station/gen_gated.u_skid_gate/u_cell/GATE``
   * - ``pix`` output
     - hold
     - u_partition_0
     - ``pix_ready``
     - 0.18
     - -0.12
     - 0.30
     - ``gen_station[0].u_pixel_station/in_ready$_DFF_PN0_/D``
   * - ``fmw`` input
     - setup
     - u_partition_3
     - ``fmw_ready``
     - 1.16
     - 0.12
     - 1.04
     - ``gen_station[3].u_write_station/in_ready$_DFF_PN0_/CLK``
   * - ``fmw`` input
     - hold
     - u_partition_0
     - ``fmw_ready``
     - 0.13
     - -0.08
     - 0.21
     - ``gen_station[0].u_write_station/in_ready$_DFF_PN0_/CLK``
   * - ``fmw`` output
     - setup
     - u_partition_0
     - ``fmw_addr[12]``
     - 2.69
     - 0.28
     - 2.41
     - ``gen_station[0].u_write_station/out_data[140]$_DFF_PN0_/D``
   * - ``fmw`` output
     - hold
     - u_partition_2
     - ``fmw_data[81]``
     - 0.05
     - -0.16
     - 0.21
     - ``gen_station[2].u_write_station/skid_data[81]$_DFF_PN0_/D``
   * - ``fmr`` input
     - setup
     - u_partition_0
     - ``fmr_data[26]``
     - 3.35
     - 0.27
     - 3.08
     - ``u_fm_arbiter/read_data[26]$_DFF_PN0_/CLK``
   * - ``fmr`` input
     - hold
     - u_partition_1
     - ``fmr_data_valid``
     - 0.07
     - -0.12
     - 0.20
     - ``u_fm_arbiter/read_data_valid[1]$_DFF_PN0_/CLK``
   * - ``fmr`` output
     - setup
     - u_partition_1
     - ``fmr_req_valid``
     - 2.63
     - 0.79
     - 1.84
     - ``gen_station[1].u_read_request_station/gen_gated.u_skid_gate/u_cell/GATE``
   * - ``fmr`` output
     - hold
     - u_partition_3
     - ``fmr_req_addr[8]``
     - 0.19
     - -0.13
     - 0.32
     - ``gen_station[3].u_read_request_station/skid_data[8]$_DFF_PN0_/D``
   * - ``fetch`` input
     - setup
     - u_partition_3
     - ``fetch_buffer``
     - 1.54
     - 0.23
     - 1.31
     - ``gen_station[3].u_fetch_register/data_out[6]$_DFF_PN0_/CLK``
   * - ``fetch`` input
     - hold
     - u_partition_1
     - ``fetch_slot``
     - 0.09
     - -0.12
     - 0.21
     - ``gen_station[1].u_fetch_register/data_out[7]$_DFF_PN0_/CLK``
   * - ``fetch`` output
     - setup
     - u_partition_0
     - ``fetch_done``
     - 1.30
     - 0.18
     - 1.12
     - ``gen_station[0].u_status_register/data_out[0]$_DFF_PN0_/D``
   * - ``fetch`` output
     - hold
     - u_partition_2
     - ``fetch_done``
     - 0.13
     - -0.08
     - 0.21
     - ``gen_station[2].u_status_register/data_out[0]$_DFF_PN0_/D``
   * - ``load`` input
     - setup
     - u_partition_3
     - ``load_slot``
     - 1.39
     - 0.23
     - 1.16
     - ``gen_station[3].u_load_register/data_out[3]$_DFF_PN0_/CLK``
   * - ``load`` input
     - hold
     - u_partition_2
     - ``load_plane[0]``
     - 0.08
     - -0.10
     - 0.18
     - ``gen_station[2].u_load_register/data_out[0]$_DFF_PN0_/CLK``
   * - ``plane`` output
     - setup
     - u_partition_0
     - ``plane_valid``
     - 5.13
     - 0.87
     - 4.26
     - ``u_dmd_port/u_word_gate/u_cell/GATE``
   * - ``plane`` output
     - hold
     - u_partition_1
     - ``plane_data[32]``
     - 0.15
     - -0.04
     - 0.19
     - ``u_dmd_port/dmd_data[72]$_DFF_PN0_/D``
   * - ``frame`` input
     - setup
     - u_partition_0
     - ``frame_residual``
     - 1.43
     - 0.19
     - 1.24
     - ``gen_station[0].u_frame_register/data_out[0]$_DFF_PN0_/CLK``
   * - ``frame`` input
     - hold
     - u_partition_2
     - ``frame_residual``
     - 0.14
     - -0.11
     - 0.24
     - ``gen_station[2].u_frame_register/data_out[0]$_DFF_PN0_/CLK``
   * - ``wr_idle`` output
     - setup
     - u_partition_3
     - ``wr_idle``
     - 1.99
     - 0.29
     - 1.69
     - ``gen_station[3].u_status_register/data_out[1]$_DFF_PN0_/D``
   * - ``wr_idle`` output
     - hold
     - u_partition_1
     - ``wr_idle``
     - 0.12
     - -0.09
     - 0.20
     - ``gen_station[1].u_status_register/data_out[1]$_DFF_PN0_/D``
   * - ``err_in`` input
     - setup
     - u_partition_1
     - ``err_in[0]``
     - 1.10
     - 0.31
     - 0.78
     - ``u_partition_0/err_out[0]$_DFFE_PN0P_/CLK``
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
     - u_partition_0
     - ``err_out_parity``
     - 4.10
     - 0.38
     - 3.73
     - ``u_partition_1/column[3]$_DFFE_PN0P_/D``
   * - ``err_out`` output
     - hold
     - u_partition_2
     - ``err_out_valid``
     - 0.59
     - -0.20
     - 0.79
     - ``u_partition_3/sum_valid$_DFF_PN0_/D``
   * - ``rst_n`` input
     - setup
     - u_partition_3
     - ``rst_n``
     - 1.49
     - 0.23
     - 1.25
     - ``gen_partition_reset[3].u_partition_reset_stage/stage$_DFF_P_/CLK``
   * - ``rst_n`` input
     - hold
     - u_partition_0
     - ``rst_n``
     - 0.18
     - -0.10
     - 0.28
     - ``gen_partition_reset[0].u_partition_reset_stage/stage$_DFF_P_/CLK``
   * - ``scan`` input
     - setup
     - u_partition_3
     - ``scan_in[0]``
     - 4.93
     - 
     - 
     - top port
   * - ``scan`` input
     - hold
     - u_partition_0
     - ``scan_in[3]``
     - -0.02
     - 
     - 
     - top port
   * - ``scan`` output
     - setup
     - u_partition_3
     - ``scan_out[2]``
     - 4.81
     - 
     - 
     - top port
   * - ``scan`` output
     - hold
     - u_partition_0
     - ``scan_out[0]``
     - 0.21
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
and parasitics of runs partition 23 and top 24, with the budgets of
``constraints/bpf_partition.sdc`` and ``signoff/bpf_partition.toml``.

.. list-table::
   :header-rows: 1

   * - Neighbours
     - Hop (ns)
     - err_out outside (ns)
     - err_in outside (ns)
   * - u_partition_0 to u_partition_1
     - 0.007
     - 4.10
     - 1.10
   * - u_partition_1 to u_partition_2
     - 0.007
     - 3.94
     - 0.93
   * - u_partition_2 to u_partition_3
     - 0.007
     - 3.90
     - 0.90

.. end generated table budget_hop

Findings
--------

The setup budgets above were set from the outside parts of runs partition 9 and top 9, so on
those runs every setup margin was at least the 0.7 ns skew budget. The top's layout and clock
trees have changed since. On runs partition 23 and top 24 (release 1.4), whose findings are
listed below, four output groups keep less than the skew budget at setup: ``wr_idle``
(0.41 ns at u_partition_3), ``fmr`` (0.47 ns at ``fmr_req_valid`` of u_partition_1), ``pix``
(0.62 ns at ``pix_ready`` of u_partition_2) and ``plane`` (0.67 ns at ``plane_valid`` of
u_partition_0). The flat setup check finds no miss on them. The budgets are not raised: a
trial of the partition with the budgets of ``pix_ready``, ``plane_valid`` and ``wr_idle``
raised to 3.3, 6.1 and 3.2 ns (trial partition 12, not committed as a run) placed and clocked
the partition differently, and sign-off then read setup -0.050 ns from ``err_in[2]`` into the
diffuser, a clock edge of 153.5 ps at one register against 150 ps, and one net at antenna
ratio 231. The findings stand in ``signoff/pending`` under ``port_budgets``.

Every group is a finding at hold, because the rule asks a hold margin of at least the skew
budget and the measured outside parts at fast lie less than 0.7 ns above the lower bound of
0.0 ns. On runs partition 23 and top 24 one input lies below the bound: ``scan_in[3]`` of
u_partition_0 in ``scan_shift``, by 0.02 ns. The smallest margins above it are
``fmw_data[81]`` of u_partition_2 (0.05 ns) and ``err_in[3]`` of u_partition_3 (0.06 ns).
These findings are not acted on, for three reasons:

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
and parasitics of runs partition 23 and top 24, with the budgets of
``constraints/bpf_partition.sdc`` and ``signoff/bpf_partition.toml``.

- ``pix`` input, hold in func: 0.08 ns of margin at ``pix_data[1]`` of u_partition_0, less than
  the 0.7 ns skew budget.
- ``pix`` output, setup in func: 0.62 ns of margin at ``pix_ready`` of u_partition_2, less than
  the 0.7 ns skew budget.
- ``pix`` output, hold in func: 0.18 ns of margin at ``pix_ready`` of u_partition_0, less than
  the 0.7 ns skew budget.
- ``fmw`` input, hold in func: 0.13 ns of margin at ``fmw_ready`` of u_partition_0, less than
  the 0.7 ns skew budget.
- ``fmw`` output, hold in func: 0.05 ns of margin at ``fmw_data[81]`` of u_partition_2, less
  than the 0.7 ns skew budget.
- ``fmr`` input, hold in func: 0.07 ns of margin at ``fmr_data_valid`` of u_partition_1, less
  than the 0.7 ns skew budget.
- ``fmr`` output, setup in func: 0.47 ns of margin at ``fmr_req_valid`` of u_partition_1, less
  than the 0.7 ns skew budget.
- ``fmr`` output, hold in func: 0.19 ns of margin at ``fmr_req_addr[8]`` of u_partition_3, less
  than the 0.7 ns skew budget.
- ``fetch`` input, hold in func: 0.09 ns of margin at ``fetch_slot`` of u_partition_1, less
  than the 0.7 ns skew budget.
- ``fetch`` output, hold in func: 0.13 ns of margin at ``fetch_done`` of u_partition_2, less
  than the 0.7 ns skew budget.
- ``load`` input, hold in func: 0.08 ns of margin at ``load_plane[0]`` of u_partition_2, less
  than the 0.7 ns skew budget.
- ``plane`` output, setup in func: 0.67 ns of margin at ``plane_valid`` of u_partition_0, less
  than the 0.7 ns skew budget.
- ``plane`` output, hold in func: 0.15 ns of margin at ``plane_data[32]`` of u_partition_1,
  less than the 0.7 ns skew budget.
- ``frame`` input, hold in func: 0.14 ns of margin at ``frame_residual`` of u_partition_2, less
  than the 0.7 ns skew budget.
- ``wr_idle`` output, setup in func: 0.41 ns of margin at ``wr_idle`` of u_partition_3, less
  than the 0.7 ns skew budget.
- ``wr_idle`` output, hold in func: 0.12 ns of margin at ``wr_idle`` of u_partition_1, less
  than the 0.7 ns skew budget.
- ``err_in`` input, hold in func: 0.06 ns of margin at ``err_in[3]`` of u_partition_3, less
  than the 0.7 ns skew budget.
- ``err_out`` output, hold in func: 0.59 ns of margin at ``err_out_valid`` of u_partition_2,
  less than the 0.7 ns skew budget.
- ``rst_n`` input, hold in func: 0.18 ns of margin at ``rst_n`` of u_partition_0, less than the
  0.7 ns skew budget.
- ``scan`` input, hold in scan_shift: the outside takes -0.02 ns at ``scan_in[3]`` of
  u_partition_0, against a budget of 0.00 ns (-0.02 ns).
- ``scan`` output, hold in scan_shift: 0.21 ns of margin at ``scan_out[0]`` of u_partition_0,
  less than the 0.7 ns skew budget.

.. end generated table budget_findings

Regenerating the tables
-----------------------

``make flat-report`` runs the four flat sessions (about 1.3 GB each, one at a time) on the
sign-off netlists and parasitics of both levels, and ``make port-budgets`` writes the tables
of this document and the summary in the integration notes. Set ``DOC_RUNS`` to the runs
that wrote the netlists. Run both again whenever you change the floorplan or the clock tree
of either level, because every outside part depends on both.
