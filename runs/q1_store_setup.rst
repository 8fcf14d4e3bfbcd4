Q1: the store's worst setup path (+9.6 ps at SS)
================================================

A reading of run F5's sign-off reports of ``rxe_context_store`` (the layout
of runs F2 and F4, signed off again in run F5). No layout change was made.

The path
--------

The five worst setup paths at SS in the func mode all start at bank 6's
read data and end at the response registers:

.. code-block:: text

   g_bank[6].u_sram.u_macro -> response_double[3]   0.0096 ns
   g_bank[6].u_sram.u_macro -> response_data[181]   0.0217 ns
   g_bank[6].u_sram.u_macro -> response_data[11]    0.0217 ns
   g_bank[6].u_sram.u_macro -> response_data[42]    0.0218 ns
   g_bank[6].u_sram.u_macro -> response_data[15]    0.0312 ns

None runs from the crossbar's queue pointers to an SRAM data pin; the store's
worst path is a read, not a write.

Why it is long
--------------

From the worst path's report and the final DEF (die 127.17 um square):

- Bank 6 stands in the store's lower right corner (109.4, 1.1 um), the
  response registers along the top edge beside the output pins
  (``response_double[3]`` at 80.0, 96.7 um): about 95 um apart.
- The SRAM's clock comes 67 ps after the capturing register's:
  ``sram_clock_buffer_6`` (BUFx8, 25 fF of load) takes 67.5 ps, and the
  SRAM's clock pin is reached at 274.3 ps against 206.8 ps for
  ``response_double[3]``. That buffer gives the SRAM's inputs their 50 ps
  of hold at every corner.
- After the ECC decode (``_18129_`` to ``_19910_``, at about 67 to 72 um,
  65 um), the signal crosses to the register through seven buffers that
  the design repairs placed (``wire12750`` to ``wire12747``, ``wire9269``,
  ``load_slew9268``, ``place6403``), by way of (91, 79) and (91, 65) um:
  240 ps from ``_19910_`` to ``_19911_``, for a straight distance of about
  40 um.

Where the slack could come from
-------------------------------

Three causes add up: the read path spans the store from its farthest bank,
the SRAM's clock is late by the hold buffer in front of it, and the repair
buffers on the last net detour. The cheapest at the cause is the last
(placing the ECC's output stage and its buffers on the way to the response
registers, or the response registers of the far banks nearer them); the
second trades setup for SRAM hold, which the B0 stepping needs too.

What was not run
----------------

- No change was made or run: the store keeps +9.6 ps at A0. The store's B0
  pre-count of run F2 is 146 changes against a budget of 594 (3% of its
  instances); how many of them lie on these paths was not counted.
