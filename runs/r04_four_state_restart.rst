R04 Unknown quasi-peak state after a restart in four-state simulation
=====================================================================

The four-state reset simulation and a four-state run of the top-level testbench start every SRAM
word unknown. After the first quasi-peak restart the charge and meter of every bin stayed unknown,
and every quasi-peak trace field of the testbench's ``commit`` run failed (20 errors). No control
output was unknown, so the reset simulation itself passed.

The detector formed the charge difference ``M - C`` from the state word as read, also in a restart
frame, and multiplied it by a factor forced to zero. An unknown word times zero is unknown in a
four-state simulator, and the restart then took the unknown product. Silicon is not affected, since
the restart result does not depend on the old state.

The fix takes the magnitude as the old charge and meter in a restart frame, in the detector's first
stage, and removes the two restart multiplexers further down that this makes redundant. The result is
the same in every case. All nine runs of the testbench then passed in four-state simulation from
unknown SRAM contents (``workload``, ``gaps``, ``core_reset``, ``apb_reset``, ``commit``,
``backpressure``, ``start_error``, ``qp_decay``, ``saturation``), where ``commit`` had failed before.
