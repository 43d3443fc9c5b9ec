Control outputs after reset from an unknown start
=================================================

``tools/fourstate_check.sh`` runs the testbenches
``tests/fourstate/tsu_fourstate_tile_tb.sv`` and
``tests/fourstate/tsu_fourstate_top_tb.sv`` in the simulator with four
states, on the RTL and on the synthesized netlists with the kit's cell
models. The top's netlist runs with the tile's synthesized netlist in each of
the nine tiles. Every flop starts unknown. Both resets are low from the start
for one cycle of their own clock, the specification's minimum, and control
inputs are idle from the start while data inputs are unknown whenever they
are not valid. From the end of both resets plus the retiming depth and one
cycle (27.5 ns at the top, 17.5 ns in the tile) the control outputs are
sampled at every falling edge of either clock.

After a short idle time the testbench writes the first configuration of the
workload set through the ring. At the top it commits it and sends 12
triangles, which must give all 24 deliveries that the set expects. In the
tile a ``cfg_quiesce`` pulse copies it, four triangles go in on the tile's
credits, and all four results must be popped. ``pa_ready`` must also stay low
until the commit is written.

Results
-------

============  =====================================================  ======  =======
Run           Outputs                                                Result  Time
============  =====================================================  ======  =======
tile_rtl      ``res_valid``, ``tile_credit``, ``ring_out_valid``       pass    0.2 s
top_rtl       ``pa_ready``, ``sconv0_valid`` to ``sconv3_valid``,      pass    0.6 s
              ``ring_out_valid``
tile_synth    as tile_rtl                                            pass    0.9 s
top_synth     as top_rtl                                             fail    23 s
============  =====================================================  ======  =======

The tile has no ``cfg_ack`` port. The commit handshake lives in the top's
commit control, which the top runs cover through ``pa_ready``.

The synthesized top fails
-------------------------

::

  top_synth      23.32 s  FOURSTATE FAIL: 3791 unknown samples, the first of pa_ready at 27760 ps
      resets released at 348 ps (gclk) and 2501 ps (rclk), outputs checked from 27501 ps
      pa_ready not high 400 rclk cycles after the commit
      12 triangles, 0 of 24 results delivered

``rst_n`` reaches the ``gclk`` logic at about 3 ns, while the top ring node's
``commit_request`` keeps its start value until ``ring_rst_n`` has passed its
four retiming flops, at about 22.5 ns. In between, the commit control's
request synchronizer carries that value into the control state,
``config_valid`` and ``commit_acknowledge``. In the netlist they stay unknown
for good, so ``pa_ready`` is unknown from the first sample and never rises
after the real commit. The RTL run passes only because an unknown condition
takes the else branch there.

The same start is a real fault, not an artefact of the unknowns. With a
random start state in place of unknowns (``FOURSTATE_RANDOM=SEED``), six of
the RTL top's seeds 1 to 64 (9, 23, 41, 42, 48 and 61) fail::

  top_rtl         1.03 s  FOURSTATE FAIL: pa_ready high in 432 cycles before the first commit

At seed 9 the ring node starts in its request state with the request flop
low, and raises ``commit_request`` at the first ``rclk`` edge. The ``gclk`` side, already out
of reset, completes a commit of the unwritten staging registers and sets
``config_valid`` by 6 ns. The ring reset drops the request at about 13 ns,
but ``config_valid`` stays set and ``pa_ready`` rises with no commit.

Held longer, ``rst_n`` clears it. The netlist run fails with ``rst_n`` low
for 29 ``gclk`` cycles and passes from 30 (20.8 ns, with ``ring_rst_n`` low
for one ``rclk`` cycle from the same start). The design is unchanged and
``top_synth`` was a listed miss until the rule below. The integration notes now ask that at
power-up ``rst_n`` stay low until ``ring_rst_n`` has taken effect, four
``rclk`` cycles after the first edge that samples it low. The
specification's minimum length of one cycle for both resets together does
not hold from an unknown start.

The specification now gives a power-up rule instead: ``rst_n`` stays low for
at least 40 ``gclk`` cycles after ``ring_rst_n`` is first sampled low, which
covers the ring reset's four ``rclk`` edges, the request's synchronizer and
one ``rclk`` period of phase. The top testbench of this check holds
``rst_n`` for those 40 cycles by default, and all four runs pass on the
synthesized netlists of runs tile-7 and top-4::

  tile_synth      1.01 s  FOURSTATE PASS
  top_synth       4.40 s  FOURSTATE PASS
      resets released at 27414 ps (gclk) and 2501 ps (rclk), outputs checked from 30884 ps

Seen to fail
------------

With ``FOURSTATE_PLUSARGS=+reset_cycles=0``, ``rst_n`` rises before the first
``gclk`` edge, so it is never applied::

  tile_rtl        0.16 s  FOURSTATE FAIL: 1580 unknown samples, the first of res_valid at 18044 ps
  top_rtl         0.96 s  FOURSTATE FAIL: 18955 unknown samples, the first of pa_ready at 27760 ps

The script exits with status 1. ``ring_rst_n`` left out alone does not fail
the tile, whose ``ring_out_valid`` takes ``ring_in_valid`` with or without
reset.

Not covered
-----------

The placed and routed netlists, shift mode and resets in mid-traffic are not
run here. The testbench of the whole top covers the resets in traffic on the
RTL.
