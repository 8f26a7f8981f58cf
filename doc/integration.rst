Integration
===========

``soest_tex`` is delivered as a hard block with its views. The four
``sector`` partitions inside it are hardened once and placed four times, and
their views are written from the partition's own layout.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - the block merged with the kit's cells and SRAMs
   * - LEF
     - abstract with pins, obstructions, and VDD and VSS on TopMetal2
   * - Liberty
     - timing models at the slow, typical and fast corners, each written
       in a session of its own
   * - netlist
     - the final netlist, with scan
   * - SPEF
     - parasitics for each corner
   * - SDC
     - ``flow/sdc/soest_tex.sdc``, one file for the three modes, selected by
       the Tcl variable or environment variable ``SIGNOFF_MODE``

Pins and floorplan
------------------

The strip links enter the south edge under their partition, the track port
and the scan and TAP pins the west edge, and the ROI port the east edge
below the keep-out. ``clk`` and ``rst_n`` are at the north centre. The
keep-out at the north-east corner, a fifth of the core width by half the
band height, reaches the die edges and is free on every layer, for the chip's
laser-fuse bank and process monitor. Signals use layers up to TopMetal1.
TopMetal2 carries power only. The core ring is fed at six taps a rail, three
on the north edge west of the keep-out and three on the south edge between
the partitions. Their coordinates are in ``flow/soest_tex/settings.tcl``.

Clocks and resets
-----------------

``clk`` (136 MHz), ``trk_clk`` (127 MHz) and ``jtag_tck`` (25 MHz at most)
are asynchronous to each other. Each reset is asserted asynchronously and
released inside the block through a two-stage synchronizer of its own
domain, so the chip needs no reset synchronizer of its own. A reset of one
domain alone leaves the others running, with the outcomes given in
:doc:`interface`.

Bring-up
--------

After reset every table counts as not loaded, and events are closed with an
error flag. The configuration is sent in-band on sector 0's u link before
the first event: the registers, the geometry words of the sensors in use,
the pixel table, and last ``TABLES_LOADED`` = 1. Memory BIST is requested
through the TAP (``MBIST_CTRL``), and afterwards the tables must be loaded
again.

Test
----

In scan test ``scan_mode`` is held at 1 and ``scan_en`` shifts. The block
has 21 chains: four through each partition on ``scan_in[4S+3:4S]``, four of
the top level on ``clk`` (16 to 19) and one on ``trk_clk`` (20). The scan
ports are timed at 25% of the period in every mode. The TAP's own registers
are not scanned.
