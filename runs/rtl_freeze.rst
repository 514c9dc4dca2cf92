RTL freeze
==========

The RTL is frozen at commit 0a07f15, the last commit that touches ``rtl/``.
The runs since then call for changes in the flow (hold repair after routing,
the block's clock tree and grid pins), not in the RTL. Line and branch
coverage over the bench passes the 90% bar and runs in CI (``make test``).
A later RTL change needs a reason from a report, a review finding or a
failing test, and is recorded here.

The tile outline is fixed from this RTL by the rule of the physical design
document: the area that the placer first sees (346,909 um2 of synthesized
cells without ABC buffers, 27,884 um2 for scan flops and 13,427 um2 of tie
cells, 388,220 um2 in all) at 58% gives a core of 833.28 x 805.14 um (1,736
sites by 213 rows, 57.9%) and a die of 837.12 x 812.70 um, aspect 1.03. The
block follows from the tile's width, W = 4 (3 w + 2 c + 20) / 3 and
H = 3 W / 4 with c = 34.56 um: 3,467.52 x 2,600.64 um.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``grazer_prach``: each tile's ``scan_in`` pins come from the block's
       ``scan_in[11:0]`` ports in the RTL, where they were tied low; the
       block's own flops follow the tile's chain when the chains are stitched
     - The sign-off's ``equiv`` and ``rtl`` checks of the block (run stopped
       on 25 December, and ``signoff run --only equiv`` again with signoff
       1.6d) found the tiles' 12 ``scan_in`` pins driven by block flops in the
       layout and low in the RTL, and ``[[inserted]] ports`` cannot name a
       macro's pin. With the tile's chain first the pins carry the same
       signal in both. No functional path changes: the tiles read
       ``scan_in`` only with ``scan_en`` = 1.
   * - Release 1.2 (commit 8d87a1e): ``REVISION`` at 0x07 in the ring
       station, reading 0x0000_0102; ``SEG_MAX[16]`` overrun flag, a sticky
       register in the sample writer set by a sample dropped for an overrun
       and cleared by the core reset, carried to the ring domain as bit 40 of
       the status crossing (``ring_core_port``, ``ring_station``,
       ``ring_control``, ``grazer_prach``)
     - A change of the specification for the chip's software: it tells the
       revisions apart by ``REVISION`` and a stopped framer from a faulty
       decimator by the flag. The tile's RTL is unchanged. The block
       implements the change in metal on the release 1.1 base
       (``runs/eco_1.2.rst``).
