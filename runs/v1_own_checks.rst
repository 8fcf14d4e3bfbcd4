V1: the project's own checks
============================

These are the short scripts that cover what the sign-off command does not:
the floorplan and scan targets, the scan shift through every chain, and the
four-state reset simulation. Each was seen to fail on a planted fault.

Floorplan and scan targets
--------------------------

``flow/checks/targets.tcl`` reads a placed level and its settings. On the
placed lane, store and top it passes:

::

  rxe_lane           utilization 53.1%, 4 SRAMs face the central column with keep-outs, 450 pins on the south edge, chains 2020 2021
  rxe_context_store  utilization 51.8%, 8 SRAMs face each other across their channels, chains 1327 1327
  rxe_cluster        utilization 72.9% over the L, notch empty, 283 pins on their edges, routing M2 to M7

Five planted faults on the lane each fail it: an SRAM turned away from the
column, a pin moved to the north edge, a broken chain link, a routing layer
above M6 in the settings, and the keep-outs removed.

Scan shift
----------

``tests/scan_shift/run LEVEL`` writes a netlist from the placed database,
simulates it with cell models from the Liberty, holds test_mode and scan_en
high, and shifts a pseudo-random pattern through every chain.

The first run failed every level on its own port check. Each ``scan_out``
had two drivers in the written netlist, and at the top chains 8 and 9 lost
about half their bits:

::

  FAIL chain 8: ... about 50% of bits wrong

The stitch script had moved each ``scan_out`` port to the chain's last net
and left the old tie net under the port's name, which ``write_verilog`` then
merged with the port. At the top that shorted the store's chain output onto
the top's. The old net is now renamed or removed, and every chain passes:

::

  scan_shift rxe_lane: 4 passed, 0 failed
  scan_shift rxe_context_store: 4 passed, 0 failed
  scan_shift rxe_cluster: 12 passed, 0 failed   (8 x 2020/2021 through the lanes, 3207 and 3208)

A copy of the lane with one SI tied low fails (``FAIL chain 1: length 2021,
1004 of 2085 bits wrong``). The top's chains 8 and 9 carry the store's chains
and all of the top's own flops, so they are 37% longer than the lane chains.
Spreading the top's flops over all ten chains would balance them, and is
still to be done.

Four-state reset
----------------

``tests/reset_xsim/run`` simulates the cluster in Icarus with every flop
starting unknown, through the power-up joint reset and its release in each
order, then each reset alone. No control output is unknown after reset, and
ctl_phase keeps alternating through either reset alone:

::

  reset_xsim: 12 passed, 0 failed

Icarus 13 rejects the RTL's variable indices on the outer dimension of
packed arrays, so the script reads the RTL as Yosys elaborates it. Yosys's
multiplexers turn an unknown select into an unknown output where the RTL's
``if`` would take the else branch, so this view can only show more unknowns
than the RTL. A copy of the divider without its hold leaves ctl_phase
unknown and fails all twelve phases.
