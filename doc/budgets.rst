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

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside, setup (ns)
     - Outside, hold (ns)
     - Derivation
   * - every port except ``err_*`` and scan
     - 2.0
     - 0.0
     - The top station stands within about 400 um of the pin, which gives 1.0 ns for its
       clock-to-output and wire, 0.7 ns for the skew between the two trees and 0.3 ns of
       margin.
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
       20 ns in ``scan_shift``.

The two ``err_*`` budgets add up to 8.88 ns, which is the 8.083 ns of the cycle with the
channel and the skew counted on both sides. Note that the sign-off configuration gives the
scan ports the 2.0 ns of the entry ``*`` in both modes, while the SDC gives them half the
period.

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
and parasitics of runs partition 6 and top 8, with the budgets of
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
     - 2.00
     - 2.30
     - 2.76
     - 2.28
     - 2.43
     - -0.76
   * - ``pix`` output
     - 2.00
     - 2.71
     - 1.88
     - 2.71
     - 1.15
     - -0.71
   * - ``fmw`` input
     - 2.00
     - 1.62
     - 1.16
     - 1.01
     - 1.27
     - 0.38
   * - ``fmw`` output
     - 2.00
     - 3.39
     - 4.37
     - 2.93
     - 3.90
     - -2.37
   * - ``fmr`` input
     - 2.00
     - 5.44
     - 5.39
     - 5.37
     - 5.50
     - -3.50
   * - ``fmr`` output
     - 2.00
     - 2.94
     - 2.50
     - 3.06
     - 2.76
     - -1.06
   * - ``fetch`` input
     - 2.00
     - 2.87
     - 2.47
     - 2.36
     - 2.48
     - -0.87
   * - ``fetch`` output
     - 2.00
     - 1.47
     - 1.05
     - 1.07
     - 1.44
     - 0.53
   * - ``load`` input
     - 2.00
     - 2.28
     - 2.29
     - 1.79
     - 1.91
     - -0.29
   * - ``plane`` output
     - 2.00
     - 4.63
     - 3.42
     - 3.28
     - 3.29
     - -2.63
   * - ``frame`` input
     - 2.00
     - 2.59
     - 2.64
     - 2.57
     - 2.60
     - -0.64
   * - ``wr_idle`` output
     - 2.00
     - 1.39
     - 1.52
     - 1.62
     - 1.41
     - 0.38
   * - ``err_in`` input
     - 3.80
     - none
     - 2.33
     - 2.02
     - 2.01
     - 1.47
   * - ``err_out`` output
     - 5.08
     - 4.95
     - 4.31
     - 4.29
     - none
     - 0.13
   * - ``rst_n`` input
     - 2.00
     - 1.57
     - 2.28
     - 2.06
     - 1.55
     - -0.28
   * - ``scan`` input
     - 20.00
     - 2.52
     - 3.46
     - 4.34
     - 4.81
     - 15.19
   * - ``scan`` output
     - 20.00
     - 2.60
     - 3.08
     - 4.64
     - 5.11
     - 14.89

.. end generated table budget_setup

Hold at the fast corner
-----------------------

The least outside part of each group in each instance, in ns.

.. begin generated table budget_hold

Written by ``scripts/port_budgets.py`` from ``scripts/flat_sessions.py report`` on the netlists
and parasitics of runs partition 6 and top 8, with the budgets of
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
     - 0.65
     - 0.70
     - 0.65
     - 0.40
     - 0.40
   * - ``pix`` output
     - 0.00
     - 0.17
     - 0.21
     - 0.52
     - -0.06
     - -0.06
   * - ``fmw`` input
     - 0.00
     - 0.43
     - 0.28
     - 0.26
     - 0.23
     - 0.23
   * - ``fmw`` output
     - 0.00
     - -0.26
     - -0.23
     - -0.16
     - -0.26
     - -0.26
   * - ``fmr`` input
     - 0.00
     - 0.13
     - 0.24
     - 0.21
     - 0.16
     - 0.13
   * - ``fmr`` output
     - 0.00
     - -0.04
     - -0.07
     - -0.16
     - -0.04
     - -0.16
   * - ``fetch`` input
     - 0.00
     - 0.55
     - 0.52
     - 0.55
     - 0.39
     - 0.39
   * - ``fetch`` output
     - 0.00
     - 0.04
     - -0.04
     - -0.05
     - -0.01
     - -0.05
   * - ``load`` input
     - 0.00
     - 0.50
     - 0.58
     - 0.54
     - 0.41
     - 0.41
   * - ``plane`` output
     - 0.00
     - -0.02
     - -0.13
     - -0.15
     - -0.10
     - -0.15
   * - ``frame`` input
     - 0.00
     - 0.84
     - 0.67
     - 0.71
     - 0.51
     - 0.51
   * - ``wr_idle`` output
     - 0.00
     - 0.12
     - 0.18
     - 0.22
     - 0.18
     - 0.12
   * - ``err_in`` input
     - 0.00
     - none
     - 0.48
     - 0.34
     - 0.34
     - 0.34
   * - ``err_out`` output
     - 0.00
     - 0.85
     - 0.72
     - 0.72
     - none
     - 0.72
   * - ``rst_n`` input
     - 0.00
     - 0.48
     - 0.81
     - 0.59
     - 0.37
     - 0.37
   * - ``scan`` input
     - 0.00
     - 0.04
     - 0.30
     - 0.41
     - 0.65
     - 0.04
   * - ``scan`` output
     - 0.00
     - 0.35
     - 0.32
     - 0.76
     - 0.93
     - 0.32

.. end generated table budget_hold

Worst paths
-----------

The worst port of each group, in the instance with the least margin, split into the clock
arrival difference and the data part. A scan port is fed from or to a top port, whose
arrival is set by the top's own constraints, so it has no split.

.. begin generated table budget_split

Written by ``scripts/port_budgets.py`` from ``scripts/flat_sessions.py report`` on the netlists
and parasitics of runs partition 6 and top 8, with the budgets of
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
     - ``pix_data[19]``
     - 2.76
     - 1.46
     - 1.30
     - ``gen_station[1].u_pixel_station/out_data[19]$_DFF_PN0_/CLK``
   * - ``pix`` input
     - hold
     - u_partition_3
     - ``pix_valid``
     - 0.40
     - 0.07
     - 0.32
     - ``gen_station[3].u_pixel_station/out_valid$_DFFE_PN0P_/CLK``
   * - ``pix`` output
     - setup
     - u_partition_0
     - ``pix_ready``
     - 2.71
     - -0.53
     - 3.25
     - ``gen_station[0].u_pixel_station/in_ready$_DFF_PN0_/D``
   * - ``pix`` output
     - hold
     - u_partition_3
     - ``pix_ready``
     - -0.06
     - -0.43
     - 0.37
     - ``gen_station[3].u_pixel_station/gen_gated.u_main_gate/u_cell/GATE``
   * - ``fmw`` input
     - setup
     - u_partition_0
     - ``fmw_ready``
     - 1.62
     - 0.59
     - 1.04
     - ``gen_station[0].u_write_station/in_ready$_DFF_PN0_/CLK``
   * - ``fmw`` input
     - hold
     - u_partition_3
     - ``fmw_ready``
     - 0.23
     - -0.11
     - 0.34
     - ``gen_station[3].u_write_station/in_ready$_DFF_PN0_/CLK``
   * - ``fmw`` output
     - setup
     - u_partition_1
     - ``fmw_data[34]``
     - 4.37
     - -0.62
     - 4.99
     - ``gen_station[1].u_write_station/out_data[34]$_DFF_PN0_/D``
   * - ``fmw`` output
     - hold
     - u_partition_3
     - ``fmw_data[121]``
     - -0.26
     - -0.54
     - 0.27
     - ``gen_station[3].u_write_station/skid_data[121]$_DFF_PN0_/D``
   * - ``fmr`` input
     - setup
     - u_partition_3
     - ``fmr_data[61]``
     - 5.50
     - 0.95
     - 4.55
     - ``u_fm_arbiter/read_data[61]$_DFF_PN0_/CLK``
   * - ``fmr`` input
     - hold
     - u_partition_0
     - ``fmr_req_ready``
     - 0.13
     - -0.09
     - 0.22
     - ``gen_station[0].u_read_request_station/in_ready$_DFF_PN0_/CLK``
   * - ``fmr`` output
     - setup
     - u_partition_2
     - ``fmr_req_addr[14]``
     - 3.06
     - -0.70
     - 3.76
     - ``gen_station[2].u_read_request_station/skid_data[14]$_DFF_PN0_/D``
   * - ``fmr`` output
     - hold
     - u_partition_2
     - ``fmr_req_kind``
     - -0.16
     - -0.60
     - 0.44
     - ``gen_station[2].u_read_request_station/skid_data[16]$_DFF_PN0_/D``
   * - ``fetch`` input
     - setup
     - u_partition_0
     - ``fetch_color[1]``
     - 2.87
     - 1.26
     - 1.61
     - ``gen_station[0].u_fetch_register/data_out[5]$_DFF_PN0_/CLK``
   * - ``fetch`` input
     - hold
     - u_partition_3
     - ``fetch_block[1]``
     - 0.39
     - 0.13
     - 0.26
     - ``gen_station[3].u_fetch_register/data_out[1]$_DFF_PN0_/CLK``
   * - ``fetch`` output
     - setup
     - u_partition_0
     - ``fetch_done``
     - 1.47
     - -0.88
     - 2.35
     - ``gen_station[0].u_status_register/data_out[0]$_DFF_PN0_/D``
   * - ``fetch`` output
     - hold
     - u_partition_2
     - ``fetch_done``
     - -0.05
     - -0.68
     - 0.63
     - ``gen_station[2].u_status_register/data_out[0]$_DFF_PN0_/D``
   * - ``load`` input
     - setup
     - u_partition_1
     - ``load_plane[2]``
     - 2.29
     - 1.24
     - 1.06
     - ``gen_station[1].u_load_register/data_out[2]$_DFF_PN0_/CLK``
   * - ``load`` input
     - hold
     - u_partition_3
     - ``load_plane[1]``
     - 0.41
     - 0.13
     - 0.28
     - ``gen_station[3].u_load_register/data_out[1]$_DFF_PN0_/CLK``
   * - ``plane`` output
     - setup
     - u_partition_0
     - ``plane_valid``
     - 4.63
     - -0.32
     - 4.95
     - ``u_dmd_port/load_end$_DFF_PN0_/D``
   * - ``plane`` output
     - hold
     - u_partition_2
     - ``plane_data[24]``
     - -0.15
     - -0.85
     - 0.70
     - ``u_dmd_port/dmd_data[104]$_DFF_PN0_/D``
   * - ``frame`` input
     - setup
     - u_partition_1
     - ``frame_residual``
     - 2.64
     - 1.24
     - 1.41
     - ``gen_station[1].u_frame_register/data_out[0]$_DFF_PN0_/CLK``
   * - ``frame`` input
     - hold
     - u_partition_3
     - ``frame_start``
     - 0.51
     - 0.23
     - 0.28
     - ``gen_station[3].u_frame_register/data_out[1]$_DFF_PN0_/CLK``
   * - ``wr_idle`` output
     - setup
     - u_partition_2
     - ``wr_idle``
     - 1.62
     - -0.76
     - 2.38
     - ``gen_station[2].u_status_register/data_out[1]$_DFF_PN0_/D``
   * - ``wr_idle`` output
     - hold
     - u_partition_0
     - ``wr_idle``
     - 0.12
     - -0.59
     - 0.71
     - ``gen_station[0].u_status_register/data_out[1]$_DFF_PN0_/D``
   * - ``err_in`` input
     - setup
     - u_partition_1
     - ``err_in[4]``
     - 2.33
     - 0.17
     - 2.17
     - ``u_partition_0/err_out[4]$_DFFE_PN0P_/CLK``
   * - ``err_in`` input
     - hold
     - u_partition_3
     - ``err_in[4]``
     - 0.34
     - -0.22
     - 0.56
     - ``u_partition_2/err_out[4]$_DFFE_PN0P_/CLK``
   * - ``err_out`` output
     - setup
     - u_partition_0
     - ``err_out_parity``
     - 4.95
     - 0.40
     - 4.55
     - ``u_partition_1/u_fm_interface/residual_used[3]$_DFF_PN0_/D``
   * - ``err_out`` output
     - hold
     - u_partition_1
     - ``err_out[0]``
     - 0.72
     - -0.06
     - 0.78
     - ``u_partition_2/g_lane[2].u_diffuser/residual_out[0]$_DFFE_PP_/D``
   * - ``rst_n`` input
     - setup
     - u_partition_1
     - ``rst_n``
     - 2.28
     - 1.47
     - 0.81
     - ``gen_partition_reset[1].u_partition_reset_stage/stage$_DFF_P_/CLK``
   * - ``rst_n`` input
     - hold
     - u_partition_3
     - ``rst_n``
     - 0.37
     - 0.07
     - 0.30
     - ``gen_partition_reset[3].u_partition_reset_stage/stage$_DFF_P_/CLK``
   * - ``scan`` input
     - setup
     - u_partition_3
     - ``scan_in[2]``
     - 4.81
     - 
     - 
     - top port
   * - ``scan`` input
     - hold
     - u_partition_0
     - ``scan_in[3]``
     - 0.04
     - 
     - 
     - top port
   * - ``scan`` output
     - setup
     - u_partition_3
     - ``scan_out[3]``
     - 5.11
     - 
     - 
     - top port
   * - ``scan`` output
     - hold
     - u_partition_1
     - ``scan_out[1]``
     - 0.32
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
and parasitics of runs partition 6 and top 8, with the budgets of
``constraints/bpf_partition.sdc`` and ``signoff/bpf_partition.toml``.

.. list-table::
   :header-rows: 1

   * - Neighbours
     - Hop (ns)
     - err_out outside (ns)
     - err_in outside (ns)
   * - u_partition_0 to u_partition_1
     - 0.035
     - 4.95
     - 2.33
   * - u_partition_1 to u_partition_2
     - 0.026
     - 4.31
     - 2.02
   * - u_partition_2 to u_partition_3
     - 0.026
     - 4.29
     - 2.01

.. end generated table budget_hop

Findings
--------

Most groups are findings, for reasons that the worst paths show. The top registers that
drive partition inputs often get the clock later than the partition's registers by more
than the 0.7 ns that the derivation allows, so the clock part alone takes much of the setup
budget. For several outputs the data part is well over the 1.0 ns allowed for the station's
clock-to-output and wire. At hold, the capturing top registers get the clock after the
partition mean, which the lower bound of 0.0 ns does not allow for. The partition's own
sign-off times against these budgets, so it does not cover these paths, and only the flat
timing does. The constraints have not been changed to match the measurement.

.. begin generated table budget_findings

Written by ``scripts/port_budgets.py`` from ``scripts/flat_sessions.py report`` on the netlists
and parasitics of runs partition 6 and top 8, with the budgets of
``constraints/bpf_partition.sdc`` and ``signoff/bpf_partition.toml``.

- ``pix`` input, setup in func: the outside takes 2.76 ns at ``pix_data[19]`` of u_partition_1,
  against a budget of 2.00 ns (-0.76 ns).
- ``pix`` input, hold in func: 0.40 ns of margin at ``pix_valid`` of u_partition_3, less than
  the 0.7 ns skew budget.
- ``pix`` output, setup in func: the outside takes 2.71 ns at ``pix_ready`` of u_partition_0,
  against a budget of 2.00 ns (-0.71 ns).
- ``pix`` output, hold in func: the outside takes -0.06 ns at ``pix_ready`` of u_partition_3,
  against a budget of 0.00 ns (-0.06 ns).
- ``fmw`` input, setup in func: 0.38 ns of margin at ``fmw_ready`` of u_partition_0, less than
  the 0.7 ns skew budget.
- ``fmw`` input, hold in func: 0.23 ns of margin at ``fmw_ready`` of u_partition_3, less than
  the 0.7 ns skew budget.
- ``fmw`` output, setup in func: the outside takes 4.37 ns at ``fmw_data[34]`` of
  u_partition_1, against a budget of 2.00 ns (-2.37 ns).
- ``fmw`` output, hold in func: the outside takes -0.26 ns at ``fmw_data[121]`` of
  u_partition_3, against a budget of 0.00 ns (-0.26 ns).
- ``fmr`` input, setup in func: the outside takes 5.50 ns at ``fmr_data[61]`` of u_partition_3,
  against a budget of 2.00 ns (-3.50 ns).
- ``fmr`` input, hold in func: 0.13 ns of margin at ``fmr_req_ready`` of u_partition_0, less
  than the 0.7 ns skew budget.
- ``fmr`` output, setup in func: the outside takes 3.06 ns at ``fmr_req_addr[14]`` of
  u_partition_2, against a budget of 2.00 ns (-1.06 ns).
- ``fmr`` output, hold in func: the outside takes -0.16 ns at ``fmr_req_kind`` of
  u_partition_2, against a budget of 0.00 ns (-0.16 ns).
- ``fetch`` input, setup in func: the outside takes 2.87 ns at ``fetch_color[1]`` of
  u_partition_0, against a budget of 2.00 ns (-0.87 ns).
- ``fetch`` input, hold in func: 0.39 ns of margin at ``fetch_block[1]`` of u_partition_3, less
  than the 0.7 ns skew budget.
- ``fetch`` output, setup in func: 0.53 ns of margin at ``fetch_done`` of u_partition_0, less
  than the 0.7 ns skew budget.
- ``fetch`` output, hold in func: the outside takes -0.05 ns at ``fetch_done`` of
  u_partition_2, against a budget of 0.00 ns (-0.05 ns).
- ``load`` input, setup in func: the outside takes 2.29 ns at ``load_plane[2]`` of
  u_partition_1, against a budget of 2.00 ns (-0.29 ns).
- ``load`` input, hold in func: 0.41 ns of margin at ``load_plane[1]`` of u_partition_3, less
  than the 0.7 ns skew budget.
- ``plane`` output, setup in func: the outside takes 4.63 ns at ``plane_valid`` of
  u_partition_0, against a budget of 2.00 ns (-2.63 ns).
- ``plane`` output, hold in func: the outside takes -0.15 ns at ``plane_data[24]`` of
  u_partition_2, against a budget of 0.00 ns (-0.15 ns).
- ``frame`` input, setup in func: the outside takes 2.64 ns at ``frame_residual`` of
  u_partition_1, against a budget of 2.00 ns (-0.64 ns).
- ``frame`` input, hold in func: 0.51 ns of margin at ``frame_start`` of u_partition_3, less
  than the 0.7 ns skew budget.
- ``wr_idle`` output, setup in func: 0.38 ns of margin at ``wr_idle`` of u_partition_2, less
  than the 0.7 ns skew budget.
- ``wr_idle`` output, hold in func: 0.12 ns of margin at ``wr_idle`` of u_partition_0, less
  than the 0.7 ns skew budget.
- ``err_in`` input, hold in func: 0.34 ns of margin at ``err_in[4]`` of u_partition_3, less
  than the 0.7 ns skew budget.
- ``err_out`` output, setup in func: 0.13 ns of margin at ``err_out_parity`` of u_partition_0,
  less than the 0.7 ns skew budget.
- ``rst_n`` input, setup in func: the outside takes 2.28 ns at ``rst_n`` of u_partition_1,
  against a budget of 2.00 ns (-0.28 ns).
- ``rst_n`` input, hold in func: 0.37 ns of margin at ``rst_n`` of u_partition_3, less than the
  0.7 ns skew budget.
- ``scan`` input: the sign-off configuration gives 2.00 ns and the SDC 20.00 ns as the budget
  in scan_shift.
- ``scan`` input, hold in scan_shift: 0.04 ns of margin at ``scan_in[3]`` of u_partition_0,
  less than the 0.7 ns skew budget.
- ``scan`` output: the sign-off configuration gives 2.00 ns and the SDC 20.00 ns as the budget
  in scan_shift.
- ``scan`` output, hold in scan_shift: 0.32 ns of margin at ``scan_out[1]`` of u_partition_1,
  less than the 0.7 ns skew budget.

.. end generated table budget_findings

Regenerating the tables
-----------------------

``make flat-report`` runs the four flat sessions (about 1.3 GB each, one at a time) on the
sign-off netlists and parasitics of both levels, and ``make port-budgets`` writes the tables
of this document and the summary in the integration notes. Set ``DOC_RUNS`` to the runs
that wrote the netlists. Run both again whenever you change the floorplan or the clock tree
of either level, because every outside part depends on both.
