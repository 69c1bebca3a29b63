Placement gate
==============

The flow's gate after placement (``flow/gate.tcl``) stops on unconstrained endpoints, constraint lines
that match nothing, illegal or misplaced macros, and supply pins off the grid. Its first run, on the
lane's placed database at 473222c, failed:

::

    Warning: There are 4 unconstrained endpoints.
      hist_in_q[101]$_SDFF_PP0_/SI
      hist_in_q[42]$_SDFF_PP0_/SI
      hist_out_q[128]$_SDFF_PP0_/SI
      pay_q[3]$_SDFF_PP0_/SI
    GATE FAIL check_setup -unconstrained_endpoints: Warning: There are 4 unconstrained endpoints.

The four pins are the first flop of each scan chain. The functional constraints cut every path from
``scan_in`` with a false path, which left these inputs untimed. The false paths were replaced by input and
output delays on the chain ports in functional mode (200 ps, a budget of their own in the sign-off
configurations), so nothing is excepted. The gate then passed on the lane and the gearbox, and the early
sign-off check of both placed partitions passed its lock, placement, constrained, exceptions and sdc
checks.
