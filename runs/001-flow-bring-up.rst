001: flow bring-up on a stand-in core
=====================================

Before the receiver RTL was complete, the flow was run through placement on a
netlist of our own in a scratch folder: the chip's pad ring with the same
instance names, the SRAM, clock, reset and synchronizer wrappers, the sample
FIFO, the SPI slave and the divider, and filler logic in place of the
datapath (4,800 cells, 782 flops, the ten macros). The run was meant to
shake out the hooks, not to judge timing. Five things in it changed the flow.

Timing-driven global placement aborted once the flops were scan flops::

   rsz::Rebuffer::fullyRebuffer(sta::Pin*) ...
   sta::RequiredCmp::requiredsSave ... Assertion '__n < this->size()' failed.
   Signal 6 received

We set ``GPL_TIMING_DRIVEN = 0``. Placement is then wirelength and
routability driven, and the timing repair after it does the rest.

Partial blockages (40% density) over the SRAM pin channels let the global
placer put the read-data registers there, but the detailed placer treats any
blockage that is not soft as hard::

   [INFO DPL-0034] Detailed placement failed on the following 135 instances:
   [INFO DPL-0035]  u_core.u_surv0.read_data\[15\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The pin channels are now left open and only the gaps between macro backs are
blocked. The register count in a channel is small (64 flops a bank), so the
macro pins pull them in without help.

``place_bondpad`` puts each port on TopMetal2, which must carry only the
grid. ``flow/pads.tcl`` now moves every signal port to TopMetal1 of the
same bond pad, and the floorplan check looks for signal shapes on TopMetal2.

``check_setup`` reported 283 registers with two clocks, the adc_clk and
spi_sclk domains behind the clock muxes, although ``test_mode`` was held at 0.
OpenSTA's clock network does not follow that constant. The functional SDCs
now disable the test-clock arc of each clock mux, which left ``check_setup``
clean. The same report showed that ``set_max_delay -to`` on the SRAMs'
``A_BIST_EN`` pins warns ``is not a valid endpoint`` but still ends the path
there (``internal path endpoint``, 6.57 ns of slack on the stand-in).

The placed stand-in also showed the rest of the flow working end to end:
die and core from the netlist, the pad ring, the ten macros in their stacks,
scan replacement (782 of 782 flops to ``sg13g2_sdfrbpq_1``), the grid and the
floorplan check.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - global placement
     - aborted (signal 6)
     - completed, 1.0% of tiles overflowed
   * - detailed placement
     - 135 cells not legalized
     - legal
   * - signal ports on TopMetal2
     - 60
     - 0
   * - registers with two clocks (``check_setup``)
     - 283
     - 0

The floorplan check was run three times on the stand-in: on the placed
database it passed, with a copy of ``flow/config.mk`` whose
``MAX_ROUTING_LAYER`` was TopMetal2 it failed ``routing layers``, and on a
copy of the database with the clk and ``adc_q[5]`` pads swapped it failed
``pin sides``::

   FAIL  pin sides  adc_q_5 on the south side, not north; clk on the north side, not south; ...
   FLOORPLAN CHECK FAIL

With a missing database it stopped with ``cannot run`` and exit code 2.
Timing of the stand-in was not judged, since its filler logic is not
pipelined.
