C1: the top's clock tree and the divider's gate
===============================================

The first clock tree of the top (after run P4) started its timing repair at
-1,256 ps, on paths into the register block. Three causes were found, one
behind the other.

Delay buffers ahead of the gate
-------------------------------

The tree builder balances a clock gate like a macro. It put 28 delay buffers
and two wire buffers (about 650 ps) between the tree and the divider's gate,
so the gate's clock pin arrived at 1,047 ps at SS and the control registers
at 1,130 ps, against 620 ps for the top's own registers:

::

  23.73  965.60 ^ delaybuf_27_core_clk/Y (BUFx12_ASAP7_75t_L)
  25.62  991.22 ^ wire18435/Y (BUFx6f_ASAP7_75t_SL)
  54.15 1045.37 ^ wire18434/Y (BUFx6f_ASAP7_75t_SL)
  30.27 1075.64 ^ u_clock_divider.u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)

The flow now moves the gate's clock pin after the tree, one level above the
nearest free-running leaf buffer, and removes the buffers left without a
load (``flow/scripts/cts.tcl``, ``level_late_gates``). Taking the pin off
before the tree instead left the gate's registers with no clock, since the
tree builder then found only part of the gate's sinks.

A cloned gate
-------------

The tree builder clones a clock gate whose registers lie in groups far
apart. It cloned the divider's gate and moved 219 of its 226 registers to
the copy:

::

  [INFO CTS-0010]  Clock net "clonenet_1_ctl_clk" has 219 sinks.
  [INFO CTS-0010]  Clock net "ctl_clk" has 7 sinks.

ctl_clk was defined on the original gate's output only, so these registers
were timed on core_clk, and the AXI4-Lite paths failed by up to 624 ps. The
SDC now defines ctl_clk on every copy of the gate
(``*u_clock_divider.u_gate.u_cell/GCLK``), and the flow moves every copy.
The copy takes the same enable, so it passes the same pulses.

A repair that touched the gate
------------------------------

The flow repairs data-net slew before the tree with the test pins' case
analysis off, and that repair also cloned the gate once. Nets that source a
generated clock are now kept out of it (``set_dont_touch`` for the repair's
duration).
