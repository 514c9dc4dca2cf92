Antenna diodes at the tile's pins
=================================

The block's sign-off could not judge antennas on the nets that drive the
tiles' inputs. The tile's abstract LEF, as ``write_abstract_lef`` writes it,
gives its pins no gate or diffusion area, so ``check_antennas`` at the block
saw no gate at the end of those nets, and noted::

    note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of prach_tile

Nothing inside the tile protected the pins either. The tile now puts an
``sg13g2_antennanp`` on every input port before global routing, and the
abstract step writes each pin's gate area and diffusion into the LEF (see the
physical design document, section Tile, Antennas at the pins).

Tile run
--------

``make LEVEL=prach_tile THREADS=4 final`` and then ``abstract``, on commit
b8b36d9, from 11:21 to 11:48 UTC on 26 December 2026. Synthesis was reused;
every stage from the floorplan on ran again. The global-route stage placed 67
port diodes, and legalizing them moved no cell more than 20.3 um. Routing
then needed 43 repair diodes at global route and 8 after detailed routing
(118 diodes in all, against 48 before), and ended with no router violation and
no antenna violation. The LEF step annotated all 102 signal pins. Run
beforehand on a copy of the previous routed tile, which has no port diodes,
it stopped as it should::

    Error: abstract.tcl, 97 abstract: port bc_first has no diode or driver

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit e34c6a9 layout)
     - With port diodes
   * - Flow, global route: setup / hold WNS (ns)
     - +0.031 / +0.053
     - +0.080 / +0.050
   * - Flow, final: setup / hold WNS (ns)
     - +0.497 / +0.049
     - +0.462 / +0.047
   * - Sign-off setup / hold slack (ns)
     - +0.547 / +0.066
     - +0.454 / +0.068
   * - Cell area (um2)
     - 431,865
     - 432,181
   * - Power on the workload (mW)
     - 25.118
     - 25.113
   * - Antenna diodes
     - 48
     - 118

``signoff run signoff/prach_tile.toml -j 4 --out build/signoff_tile``, from
11:48 to 12:19 UTC on the same commit, passed with no change to the
configuration. The diodes needed no [[inserted]] or [[allow]] entry: the
structure check takes them as physical cells, so ``scan_mode`` stays an
unread input, and equivalence and LVS passed with them::

    PASS  structure    7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  lvs          9 of 9 items passed
    PASS  antenna      1 of 1 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS prach_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

That run went to its own folder. The block's ``levels`` check looks for the
tile's run in ``build/signoff/prach_tile``, so the tile's sign-off has to be
run there again before the block is signed off with the new tile.

The block's antenna check
-------------------------

The block has not been rebuilt against the new tile. To see what its antenna
check makes of the new LEF, the block's final DEF (the 01:20 UTC build of 26
December) was read in a scratch session against the kit's LEFs and each tile
LEF in turn, written to ``build/grazer_prach/12_final.odb``, and judged by
``signoff run signoff/grazer_prach.toml --only antenna``. The wiring is the
same in every case; only the tile's pin data differ.

.. list-table::
   :header-rows: 1

   * - Tile LEF
     - Result
   * - As before, no antenna areas
     - pass, with the note that the tile's inputs were not checked
   * - New, with the diodes
     - pass, 0 nets, and no note
   * - New, the inputs' diffusion taken out (scratch copy)
     - fail, 6 nets at 10 tile pins (``bc_first``, ``bc_last``, ``bc_stall``, ``scan_in``), all on Metal4, ratio up to 586 against 200
   * - As the last, with the gate areas 1,000 times smaller (scratch copy)
     - fail, 19 nets

So the check now reads the tile's pins, and it fails when the protection is
missing. The third row is the one that matters for the block. Its wires reach the
tile's pins on Metal4, and on six nets the wire at the pin joins its driver
only above Metal4. Without a diode inside the tile those nets break the
cumulative ratio on Metal4, for example::

    Net: net7255
      Pin:   u_tile4/bc_last (prach_tile)
        Layer: Metal4
          Cumulative area ratio:  329.22
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The present block GDS still holds the tile without port diodes, so these six
nets stand in it until the block is built again against the new tile. The
stricter deck probe recorded with the block's sign-off found no marker on
them. It reads the wires differently and was never seen to fail, so only the
check above is a measured result. The scratch LEF copies and the converted
databases are not part of the repository.

Not run: the block's flow against the new tile, and the block's full
sign-off.
