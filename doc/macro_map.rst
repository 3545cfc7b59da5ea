Sukhona-FC macro map
====================

This file is generated from the final layouts of both levels by ``scripts/macro_map.py``.

Each walker holds a full copy of the tree in twelve SRAMs, so the block holds
72. The node memory is four ``fakeram_256x64`` macros, two deep by two wide,
and node address bit 8 picks the deep bank. The rule memory is eight
``fakeram7_64x256`` macros, four deep by two wide, and rule row bits 7:6 pick
the deep bank. Only the addressed deep bank is enabled. Rules 0 and 1 of a row
are held in the low wide bank and rules 2 and 3 in the high one. An origin is
the lower-left corner of the placed macro in um, in the coordinates of the
walker and of the top, and orientations are given as in DEF.

.. list-table::
   :header-rows: 1

   * - Walker
     - Origin in the top
     - Orientation
   * - ``u_walker0``
     - 9.990, 10.032
     - FN
   * - ``u_walker1``
     - 242.730, 10.032
     - N
   * - ``u_walker2``
     - 9.990, 192.240
     - FN
   * - ``u_walker3``
     - 242.730, 192.240
     - N
   * - ``u_walker4``
     - 9.990, 374.496
     - FN
   * - ``u_walker5``
     - 242.730, 374.496
     - N

.. list-table::
   :header-rows: 1

   * - Walker
     - Memory
     - Deep
     - Wide
     - Master
     - Holds
     - Origin in the walker
     - Orientation
     - Origin in the top
     - Orientation
   * - ``u_walker0``
     - node
     - 0
     - 0
     - ``fakeram_256x64``
     - nodes 0 to 255, bits 63:0
     - 88.846, 0.000
     - FN
     - 97.150, 10.032
     - N
   * - ``u_walker0``
     - node
     - 0
     - 1
     - ``fakeram_256x64``
     - nodes 0 to 255, bits 127:64
     - 140.786, 0.000
     - FN
     - 45.210, 10.032
     - N
   * - ``u_walker0``
     - node
     - 1
     - 0
     - ``fakeram_256x64``
     - nodes 256 to 511, bits 63:0
     - 124.066, 0.000
     - N
     - 61.930, 10.032
     - FN
   * - ``u_walker0``
     - node
     - 1
     - 1
     - ``fakeram_256x64``
     - nodes 256 to 511, bits 127:64
     - 176.006, 0.000
     - N
     - 9.990, 10.032
     - FN
   * - ``u_walker0``
     - rule
     - 0
     - 0
     - ``fakeram7_64x256``
     - rows 0 to 63, bits 255:0 (rules 0 and 1)
     - 22.726, 76.704
     - FN
     - 146.740, 86.736
     - N
   * - ``u_walker0``
     - rule
     - 0
     - 1
     - ``fakeram7_64x256``
     - rows 0 to 63, bits 511:256 (rules 2 and 3)
     - 107.726, 76.704
     - FN
     - 61.740, 86.736
     - N
   * - ``u_walker0``
     - rule
     - 1
     - 0
     - ``fakeram7_64x256``
     - rows 64 to 127, bits 255:0 (rules 0 and 1)
     - 22.726, 125.424
     - FN
     - 146.740, 135.456
     - N
   * - ``u_walker0``
     - rule
     - 1
     - 1
     - ``fakeram7_64x256``
     - rows 64 to 127, bits 511:256 (rules 2 and 3)
     - 107.726, 125.424
     - FN
     - 61.740, 135.456
     - N
   * - ``u_walker0``
     - rule
     - 2
     - 0
     - ``fakeram7_64x256``
     - rows 128 to 191, bits 255:0 (rules 0 and 1)
     - 74.476, 76.704
     - N
     - 94.990, 86.736
     - FN
   * - ``u_walker0``
     - rule
     - 2
     - 1
     - ``fakeram7_64x256``
     - rows 128 to 191, bits 511:256 (rules 2 and 3)
     - 159.476, 76.704
     - N
     - 9.990, 86.736
     - FN
   * - ``u_walker0``
     - rule
     - 3
     - 0
     - ``fakeram7_64x256``
     - rows 192 to 255, bits 255:0 (rules 0 and 1)
     - 74.476, 125.424
     - N
     - 94.990, 135.456
     - FN
   * - ``u_walker0``
     - rule
     - 3
     - 1
     - ``fakeram7_64x256``
     - rows 192 to 255, bits 511:256 (rules 2 and 3)
     - 159.476, 125.424
     - N
     - 9.990, 135.456
     - FN
   * - ``u_walker1``
     - node
     - 0
     - 0
     - ``fakeram_256x64``
     - nodes 0 to 255, bits 63:0
     - 88.846, 0.000
     - FN
     - 331.576, 10.032
     - FN
   * - ``u_walker1``
     - node
     - 0
     - 1
     - ``fakeram_256x64``
     - nodes 0 to 255, bits 127:64
     - 140.786, 0.000
     - FN
     - 383.516, 10.032
     - FN
   * - ``u_walker1``
     - node
     - 1
     - 0
     - ``fakeram_256x64``
     - nodes 256 to 511, bits 63:0
     - 124.066, 0.000
     - N
     - 366.796, 10.032
     - N
   * - ``u_walker1``
     - node
     - 1
     - 1
     - ``fakeram_256x64``
     - nodes 256 to 511, bits 127:64
     - 176.006, 0.000
     - N
     - 418.736, 10.032
     - N
   * - ``u_walker1``
     - rule
     - 0
     - 0
     - ``fakeram7_64x256``
     - rows 0 to 63, bits 255:0 (rules 0 and 1)
     - 22.726, 76.704
     - FN
     - 265.456, 86.736
     - FN
   * - ``u_walker1``
     - rule
     - 0
     - 1
     - ``fakeram7_64x256``
     - rows 0 to 63, bits 511:256 (rules 2 and 3)
     - 107.726, 76.704
     - FN
     - 350.456, 86.736
     - FN
   * - ``u_walker1``
     - rule
     - 1
     - 0
     - ``fakeram7_64x256``
     - rows 64 to 127, bits 255:0 (rules 0 and 1)
     - 22.726, 125.424
     - FN
     - 265.456, 135.456
     - FN
   * - ``u_walker1``
     - rule
     - 1
     - 1
     - ``fakeram7_64x256``
     - rows 64 to 127, bits 511:256 (rules 2 and 3)
     - 107.726, 125.424
     - FN
     - 350.456, 135.456
     - FN
   * - ``u_walker1``
     - rule
     - 2
     - 0
     - ``fakeram7_64x256``
     - rows 128 to 191, bits 255:0 (rules 0 and 1)
     - 74.476, 76.704
     - N
     - 317.206, 86.736
     - N
   * - ``u_walker1``
     - rule
     - 2
     - 1
     - ``fakeram7_64x256``
     - rows 128 to 191, bits 511:256 (rules 2 and 3)
     - 159.476, 76.704
     - N
     - 402.206, 86.736
     - N
   * - ``u_walker1``
     - rule
     - 3
     - 0
     - ``fakeram7_64x256``
     - rows 192 to 255, bits 255:0 (rules 0 and 1)
     - 74.476, 125.424
     - N
     - 317.206, 135.456
     - N
   * - ``u_walker1``
     - rule
     - 3
     - 1
     - ``fakeram7_64x256``
     - rows 192 to 255, bits 511:256 (rules 2 and 3)
     - 159.476, 125.424
     - N
     - 402.206, 135.456
     - N
   * - ``u_walker2``
     - node
     - 0
     - 0
     - ``fakeram_256x64``
     - nodes 0 to 255, bits 63:0
     - 88.846, 0.000
     - FN
     - 97.150, 192.240
     - N
   * - ``u_walker2``
     - node
     - 0
     - 1
     - ``fakeram_256x64``
     - nodes 0 to 255, bits 127:64
     - 140.786, 0.000
     - FN
     - 45.210, 192.240
     - N
   * - ``u_walker2``
     - node
     - 1
     - 0
     - ``fakeram_256x64``
     - nodes 256 to 511, bits 63:0
     - 124.066, 0.000
     - N
     - 61.930, 192.240
     - FN
   * - ``u_walker2``
     - node
     - 1
     - 1
     - ``fakeram_256x64``
     - nodes 256 to 511, bits 127:64
     - 176.006, 0.000
     - N
     - 9.990, 192.240
     - FN
   * - ``u_walker2``
     - rule
     - 0
     - 0
     - ``fakeram7_64x256``
     - rows 0 to 63, bits 255:0 (rules 0 and 1)
     - 22.726, 76.704
     - FN
     - 146.740, 268.944
     - N
   * - ``u_walker2``
     - rule
     - 0
     - 1
     - ``fakeram7_64x256``
     - rows 0 to 63, bits 511:256 (rules 2 and 3)
     - 107.726, 76.704
     - FN
     - 61.740, 268.944
     - N
   * - ``u_walker2``
     - rule
     - 1
     - 0
     - ``fakeram7_64x256``
     - rows 64 to 127, bits 255:0 (rules 0 and 1)
     - 22.726, 125.424
     - FN
     - 146.740, 317.664
     - N
   * - ``u_walker2``
     - rule
     - 1
     - 1
     - ``fakeram7_64x256``
     - rows 64 to 127, bits 511:256 (rules 2 and 3)
     - 107.726, 125.424
     - FN
     - 61.740, 317.664
     - N
   * - ``u_walker2``
     - rule
     - 2
     - 0
     - ``fakeram7_64x256``
     - rows 128 to 191, bits 255:0 (rules 0 and 1)
     - 74.476, 76.704
     - N
     - 94.990, 268.944
     - FN
   * - ``u_walker2``
     - rule
     - 2
     - 1
     - ``fakeram7_64x256``
     - rows 128 to 191, bits 511:256 (rules 2 and 3)
     - 159.476, 76.704
     - N
     - 9.990, 268.944
     - FN
   * - ``u_walker2``
     - rule
     - 3
     - 0
     - ``fakeram7_64x256``
     - rows 192 to 255, bits 255:0 (rules 0 and 1)
     - 74.476, 125.424
     - N
     - 94.990, 317.664
     - FN
   * - ``u_walker2``
     - rule
     - 3
     - 1
     - ``fakeram7_64x256``
     - rows 192 to 255, bits 511:256 (rules 2 and 3)
     - 159.476, 125.424
     - N
     - 9.990, 317.664
     - FN
   * - ``u_walker3``
     - node
     - 0
     - 0
     - ``fakeram_256x64``
     - nodes 0 to 255, bits 63:0
     - 88.846, 0.000
     - FN
     - 331.576, 192.240
     - FN
   * - ``u_walker3``
     - node
     - 0
     - 1
     - ``fakeram_256x64``
     - nodes 0 to 255, bits 127:64
     - 140.786, 0.000
     - FN
     - 383.516, 192.240
     - FN
   * - ``u_walker3``
     - node
     - 1
     - 0
     - ``fakeram_256x64``
     - nodes 256 to 511, bits 63:0
     - 124.066, 0.000
     - N
     - 366.796, 192.240
     - N
   * - ``u_walker3``
     - node
     - 1
     - 1
     - ``fakeram_256x64``
     - nodes 256 to 511, bits 127:64
     - 176.006, 0.000
     - N
     - 418.736, 192.240
     - N
   * - ``u_walker3``
     - rule
     - 0
     - 0
     - ``fakeram7_64x256``
     - rows 0 to 63, bits 255:0 (rules 0 and 1)
     - 22.726, 76.704
     - FN
     - 265.456, 268.944
     - FN
   * - ``u_walker3``
     - rule
     - 0
     - 1
     - ``fakeram7_64x256``
     - rows 0 to 63, bits 511:256 (rules 2 and 3)
     - 107.726, 76.704
     - FN
     - 350.456, 268.944
     - FN
   * - ``u_walker3``
     - rule
     - 1
     - 0
     - ``fakeram7_64x256``
     - rows 64 to 127, bits 255:0 (rules 0 and 1)
     - 22.726, 125.424
     - FN
     - 265.456, 317.664
     - FN
   * - ``u_walker3``
     - rule
     - 1
     - 1
     - ``fakeram7_64x256``
     - rows 64 to 127, bits 511:256 (rules 2 and 3)
     - 107.726, 125.424
     - FN
     - 350.456, 317.664
     - FN
   * - ``u_walker3``
     - rule
     - 2
     - 0
     - ``fakeram7_64x256``
     - rows 128 to 191, bits 255:0 (rules 0 and 1)
     - 74.476, 76.704
     - N
     - 317.206, 268.944
     - N
   * - ``u_walker3``
     - rule
     - 2
     - 1
     - ``fakeram7_64x256``
     - rows 128 to 191, bits 511:256 (rules 2 and 3)
     - 159.476, 76.704
     - N
     - 402.206, 268.944
     - N
   * - ``u_walker3``
     - rule
     - 3
     - 0
     - ``fakeram7_64x256``
     - rows 192 to 255, bits 255:0 (rules 0 and 1)
     - 74.476, 125.424
     - N
     - 317.206, 317.664
     - N
   * - ``u_walker3``
     - rule
     - 3
     - 1
     - ``fakeram7_64x256``
     - rows 192 to 255, bits 511:256 (rules 2 and 3)
     - 159.476, 125.424
     - N
     - 402.206, 317.664
     - N
   * - ``u_walker4``
     - node
     - 0
     - 0
     - ``fakeram_256x64``
     - nodes 0 to 255, bits 63:0
     - 88.846, 0.000
     - FN
     - 97.150, 374.496
     - N
   * - ``u_walker4``
     - node
     - 0
     - 1
     - ``fakeram_256x64``
     - nodes 0 to 255, bits 127:64
     - 140.786, 0.000
     - FN
     - 45.210, 374.496
     - N
   * - ``u_walker4``
     - node
     - 1
     - 0
     - ``fakeram_256x64``
     - nodes 256 to 511, bits 63:0
     - 124.066, 0.000
     - N
     - 61.930, 374.496
     - FN
   * - ``u_walker4``
     - node
     - 1
     - 1
     - ``fakeram_256x64``
     - nodes 256 to 511, bits 127:64
     - 176.006, 0.000
     - N
     - 9.990, 374.496
     - FN
   * - ``u_walker4``
     - rule
     - 0
     - 0
     - ``fakeram7_64x256``
     - rows 0 to 63, bits 255:0 (rules 0 and 1)
     - 22.726, 76.704
     - FN
     - 146.740, 451.200
     - N
   * - ``u_walker4``
     - rule
     - 0
     - 1
     - ``fakeram7_64x256``
     - rows 0 to 63, bits 511:256 (rules 2 and 3)
     - 107.726, 76.704
     - FN
     - 61.740, 451.200
     - N
   * - ``u_walker4``
     - rule
     - 1
     - 0
     - ``fakeram7_64x256``
     - rows 64 to 127, bits 255:0 (rules 0 and 1)
     - 22.726, 125.424
     - FN
     - 146.740, 499.920
     - N
   * - ``u_walker4``
     - rule
     - 1
     - 1
     - ``fakeram7_64x256``
     - rows 64 to 127, bits 511:256 (rules 2 and 3)
     - 107.726, 125.424
     - FN
     - 61.740, 499.920
     - N
   * - ``u_walker4``
     - rule
     - 2
     - 0
     - ``fakeram7_64x256``
     - rows 128 to 191, bits 255:0 (rules 0 and 1)
     - 74.476, 76.704
     - N
     - 94.990, 451.200
     - FN
   * - ``u_walker4``
     - rule
     - 2
     - 1
     - ``fakeram7_64x256``
     - rows 128 to 191, bits 511:256 (rules 2 and 3)
     - 159.476, 76.704
     - N
     - 9.990, 451.200
     - FN
   * - ``u_walker4``
     - rule
     - 3
     - 0
     - ``fakeram7_64x256``
     - rows 192 to 255, bits 255:0 (rules 0 and 1)
     - 74.476, 125.424
     - N
     - 94.990, 499.920
     - FN
   * - ``u_walker4``
     - rule
     - 3
     - 1
     - ``fakeram7_64x256``
     - rows 192 to 255, bits 511:256 (rules 2 and 3)
     - 159.476, 125.424
     - N
     - 9.990, 499.920
     - FN
   * - ``u_walker5``
     - node
     - 0
     - 0
     - ``fakeram_256x64``
     - nodes 0 to 255, bits 63:0
     - 88.846, 0.000
     - FN
     - 331.576, 374.496
     - FN
   * - ``u_walker5``
     - node
     - 0
     - 1
     - ``fakeram_256x64``
     - nodes 0 to 255, bits 127:64
     - 140.786, 0.000
     - FN
     - 383.516, 374.496
     - FN
   * - ``u_walker5``
     - node
     - 1
     - 0
     - ``fakeram_256x64``
     - nodes 256 to 511, bits 63:0
     - 124.066, 0.000
     - N
     - 366.796, 374.496
     - N
   * - ``u_walker5``
     - node
     - 1
     - 1
     - ``fakeram_256x64``
     - nodes 256 to 511, bits 127:64
     - 176.006, 0.000
     - N
     - 418.736, 374.496
     - N
   * - ``u_walker5``
     - rule
     - 0
     - 0
     - ``fakeram7_64x256``
     - rows 0 to 63, bits 255:0 (rules 0 and 1)
     - 22.726, 76.704
     - FN
     - 265.456, 451.200
     - FN
   * - ``u_walker5``
     - rule
     - 0
     - 1
     - ``fakeram7_64x256``
     - rows 0 to 63, bits 511:256 (rules 2 and 3)
     - 107.726, 76.704
     - FN
     - 350.456, 451.200
     - FN
   * - ``u_walker5``
     - rule
     - 1
     - 0
     - ``fakeram7_64x256``
     - rows 64 to 127, bits 255:0 (rules 0 and 1)
     - 22.726, 125.424
     - FN
     - 265.456, 499.920
     - FN
   * - ``u_walker5``
     - rule
     - 1
     - 1
     - ``fakeram7_64x256``
     - rows 64 to 127, bits 511:256 (rules 2 and 3)
     - 107.726, 125.424
     - FN
     - 350.456, 499.920
     - FN
   * - ``u_walker5``
     - rule
     - 2
     - 0
     - ``fakeram7_64x256``
     - rows 128 to 191, bits 255:0 (rules 0 and 1)
     - 74.476, 76.704
     - N
     - 317.206, 451.200
     - N
   * - ``u_walker5``
     - rule
     - 2
     - 1
     - ``fakeram7_64x256``
     - rows 128 to 191, bits 511:256 (rules 2 and 3)
     - 159.476, 76.704
     - N
     - 402.206, 451.200
     - N
   * - ``u_walker5``
     - rule
     - 3
     - 0
     - ``fakeram7_64x256``
     - rows 192 to 255, bits 255:0 (rules 0 and 1)
     - 74.476, 125.424
     - N
     - 317.206, 499.920
     - N
   * - ``u_walker5``
     - rule
     - 3
     - 1
     - ``fakeram7_64x256``
     - rows 192 to 255, bits 511:256 (rules 2 and 3)
     - 159.476, 125.424
     - N
     - 402.206, 499.920
     - N
