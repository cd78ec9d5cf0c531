pnr-slice-02: lane pairs in their channels, and the crossings over the macros
=============================================================================

The placement of pnr-slice-01 met timing but could not be routed, and lane
regions that forced the intended structure lost 243 ps. This run record
follows the slice from that placement to one that routes globally with
almost no overflow. Timing is at the slow corner with the functional
constraints, on placement estimates and on global routes; the global routes
of this record are trials without repair (``make groute-trial-slice``).

Diagnosis
---------

Only M6 runs east and west over a macro, because the macro's LEF blocks M1 to
M4. Counting the M6 global routes that cross the middle of the lanes 3 and 4
macro pair gave 2,186 nets against about 2,650 M6 tracks over the 170 um of
macro height, less the straps. The intended structure needs about 1,020 of
them there: one chain wire and one ``R`` wire a pattern bit, the two masks
and the 256 write-data bits.

.. code-block:: text

   crossing the lanes 3/4 pair on M6, by driver (trial route of run C)
   mask B 276, mask E 274, R 141, SRAM read data 193,
   AO32/AND2/OA331/OA21/AO332 and the like about 900

The logic share is twice what the chains need. Gates of one lane pair stand
in the next channel, SRAM outputs of lane 0 reach gates in channel 2, and the
configuration read multiplexer selected the lane before the word, so all 256
bits of a lane crossed to the band.

The worst path, ``u_match.held_multi``, ran 14 gates after lane 7's chain:
the any and two-or-more trees, the fold over the lanes and the next state of
the flags, with the vector's flag deep inside the next-state logic.

Changes
-------

RTL, all in the slice's own files, with the behaviour kept exactly:

- each channel keeps its own copy of the slot's two lane-valid bits
  (``u_compute.g_channel[c].lanes``), and channel 0 one of the first-beat
  bit, loaded together with the issue stage's slot register;
- a lane's two-or-more flag is one wide OR of sibling pairs that both hold a
  bit, instead of a chain through the eight levels;
- the next state of ``held``, ``held_multi``, ``reject`` and
  ``last_rejected`` takes the vector's flag at its last AND-OR;
- the configuration read picks the word inside each lane before the lane;
- the state between two lane pairs (``u_compute.channel_out``) is kept as a
  net, so that synthesis shares no logic across a macro pair there;
- the request fields are captured at the pins on every cycle and held by
  ``cfg_take`` (see pnr-slice-03).

The slice now has 4,044 registers instead of 3,759: the 9 copies, 274
capture registers, and bit 191 of ``R`` and ``R_prev``, which the kept
nets keep although no match reads them.

Layout:

- ``M`` stands in its lane's channel at each bit's read-pin height, and
  ``R`` with ``R_prev`` in the east column, while the cells are placed;
- ``R`` returns west over the write-data pins of the south row (bits 0 to
  127) and over the north read pins that no pattern bit uses (bits 128 to
  191), not along the read pins;
- after the first global placement each mask register moves to its own
  height, ``B`` of the south bits over the south write-data pins, ``E`` over
  the north ones, the north bits with ``R``, and each other channel that
  reads it gets a buffer at that height; ``R`` gets one in channel 0. The
  575 crossing nets are kept from the repairs;
- placement density 0.45 and the router's layer adjustments M2 0.25,
  M3 0.10, M4 0.25, M5 0.10, M6 0.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Placement WNS / TNS, ps
     - Global route overflow
     - Global route WNS, ps
   * - pnr-slice-01
     - -20.9 / -21
     - 61,126
     - -857.6
   * - A: RTL changes, ``M`` and ``R`` at the read pins, masks buffered by lane before placing
     - -91.8 / -1,276
     - 106,382
     - -459.5
   * - B: ``R`` at its return heights, masks free
     - -61.6 / -79
     - 40,702
     - -498.3
   * - C: B with lane regions 75 um tall
     - -131.5 / -4,924
     - 201,222
     - -797.9
   * - D: B with the layer adjustments above
     - -61.6 / -79
     - 909
     - -484.4
   * - E: D at density 0.50
     - -59.3 / -123
     - 132
     - -452.8
   * - F: E with the request capture, masks and ``R`` buffered after placing, kept pair states, density 0.45
     - -117.8 / -1,059
     - 37
     - -403.6

Three more ideas were judged at global route and dropped. The lane pair as a
module that synthesis keeps whole left 2,157 crossings and -593 ps. Regions of
the channels that let other cells in, 40 um above and below the read pins,
gave -237 ps at placement. A buffer for each channel's write data in the band
cut the crossings of the middle pair to 1,857 but moved 8,247 tracks of
overflow into the channels.

Run F brings the crossings of the middle pair to 1,985, and the router finds
room for them, but only by detours. The trial's worst nets cross a macro pair
with 37 to 44 um between their pins and carry 22 to 42 fF, three to six
times their length, so the trial misses by 400 ps where the placement
misses by 118 ps. The macro pairs carry about 1,800 to 2,000 east-west nets
against about 2,400 free M6 tracks; the slice routes at this density, but
not without the detours that cost the timing.

The pictures show run F: ``doc/images/pme_slice_placed.png`` and
``doc/images/pme_slice_congestion.png`` (overflow from yellow at 100% to red
at 200%, macros grey). The eight scan chains hold 505 or 506 flops each, and
``check-floorplan-slice`` passes on the floorplan and the placement.

Not done
--------

The encoder's lane select, the configuration read and the flag fold still
run through all four channels, and the trial routes show their paths
turning back west and east. The count of crossing nets was taken from the
global route guides at three places (lanes 1/2, 3/4, 5/6), not over the
whole die.
