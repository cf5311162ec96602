=========================
Pad list and bonding plan
=========================

beaumaris is bonded into an 84-pin QFN with 21 pins a side. The die is
2872 x 2872 um with 82 pads in one ring: 40 for the four fabric links, 20 for
the host port, 4 for SPI, the two clocks, reset, cycle start, the two test
pins, and three pads each of VDD, VSS, IOVDD and IOVSS. Two pins are not
connected. The signal pads switch at the I/O supply, IOVDD at 3.3 V, and the
core runs from VDD at 1.2 V. All figures below are from the final DEF of the
closing run R4 and the kit's pad and bond pad LEFs.


Pin numbering
=============

The numbering is the usual one for a QFN. Pin 1 is the top pin of the west
side, next to the northwest corner, which carries the package's pin 1 mark.
Seen from the top of the package, pins are numbered counter-clockwise:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - package side
     - pins
     - order
   * - west
     - 1 to 21
     - north to south
   * - south
     - 22 to 42
     - west to east
   * - east
     - 43 to 63
     - south to north
   * - north
     - 64 to 84
     - east to west

Die sides are named as in the floorplan, with the die seen from the top in
the package's orientation, so each die side faces the package side of the
same name. Pads are bonded in ring order in the same direction, so no two
wires cross.

The sides carry 24 (west), 24 (south), 23 (east) and 11 (north) pads
against 21 pins each, so the ring cannot be bonded side to side. The north
group is centred on its side: ``clk_core``, the middle pad of the north
side, is bonded to the centre pin 74, and the two spare pins, 68 and 80, are
left unconnected at the two ends of the north group. The other pads then
follow in ring order, and eleven pads near the corners are bonded to the
first pins of the next side:

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - corner
     - pads
     - pins
     - pads bonded round the corner
   * - northwest
     - 4
     - 81 to 84
     - the top four west pads (``IOVDD``, ``link1_tx_data[3]``,
       ``link1_tx_data[2]``, ``link1_tx_clk``) to north pins
   * - southwest
     - 1
     - 21
     - the first south pad (``IOVSS``) to the last west pin
   * - southeast
     - 2
     - 43, 44
     - the last two south pads (``link3_tx_data[3]``, ``IOVDD``) to east pins
   * - northeast
     - 4
     - 64 to 67
     - the top four east pads (``host_tx_data[5]`` to ``host_tx_data[7]``,
       ``IOVDD``) to north pins


Pins and pads
=============

One row per package pin. The pin side is the package's and the pad side the
die's. The position is the centre of the bond pad in um, with the origin at
the die's lower left corner seen from the top, as in the DEF; it is also the
centre of the pad cell along its side. The supply domain is the rail that a
pad serves: ``I/O`` for the signal pads, whose drivers and receivers run
from IOVDD and IOVSS, and for the IOVDD and IOVSS pads themselves; ``core``
for the VDD and VSS pads. Every pad also carries all four rails through its
own cell, since the ring is one piece (see Bonding notes).

The rows were generated from the floorplan DEF of run R6 (the pad ring is
placed at the floorplan stage and not moved after) with
``python3 scripts/pad_list.py --write DEF``, which applies the numbering rule
above. ``make pad-list`` reads this table and the final DEF
(``build/flow/final.def``, or ``PAD_LIST_DEF=...``) and fails on any
difference: the pads of each side and their order, each pad's instance,
signal, direction, cell, supply domain and bond pad centre, the pins 1 to 84
each once with their package side, and the two pins left unconnected.
``make pad-list-selftest`` runs the same check on a copy of this table with
``clk_tx`` and ``clk_core`` exchanged, and passes only when the check fails
on it.

.. csv-table:: Pins and pads, in package pin order
   :header: "pin", "pin side", "pad side", "pad instance", "x (um)", "y (um)", "signal", "direction", "cell", "supply domain"
   :widths: 5, 7, 7, 25, 7, 7, 14, 8, 14, 6

   1,west,west,``pad_link1_tx_data[1].u_pad.u_pad``,105,2120,``link1_tx_data[1]``,out,``sg13g2_IOPadOut30mA``,I/O
   2,west,west,``pad_link1_tx_data[0].u_pad.u_pad``,105,2028,``link1_tx_data[0]``,out,``sg13g2_IOPadOut30mA``,I/O
   3,west,west,``pad_link1_rx_data[3].u_pad.u_pad``,105,1936,``link1_rx_data[3]``,in,``sg13g2_IOPadIn``,I/O
   4,west,west,``pad_link1_rx_data[2].u_pad.u_pad``,105,1844,``link1_rx_data[2]``,in,``sg13g2_IOPadIn``,I/O
   5,west,west,``pad_link1_rx_clk.u_pad``,105,1752,``link1_rx_clk``,in,``sg13g2_IOPadIn``,I/O
   6,west,west,``pad_link1_rx_data[1].u_pad.u_pad``,105,1660,``link1_rx_data[1]``,in,``sg13g2_IOPadIn``,I/O
   7,west,west,``pad_link1_rx_data[0].u_pad.u_pad``,105,1568,``link1_rx_data[0]``,in,``sg13g2_IOPadIn``,I/O
   8,west,west,``pad_vss_west.g_vss.u_pad``,105,1476,``VSS``,ground,``sg13g2_IOPadVss``,core
   9,west,west,``pad_vdd_west.g_vdd.u_pad``,105,1384,``VDD``,power,``sg13g2_IOPadVdd``,core
   10,west,west,``pad_link0_tx_data[3].u_pad.u_pad``,105,1292,``link0_tx_data[3]``,out,``sg13g2_IOPadOut30mA``,I/O
   11,west,west,``pad_link0_tx_data[2].u_pad.u_pad``,105,1200,``link0_tx_data[2]``,out,``sg13g2_IOPadOut30mA``,I/O
   12,west,west,``pad_link0_tx_clk.u_pad``,105,1108,``link0_tx_clk``,out,``sg13g2_IOPadOut30mA``,I/O
   13,west,west,``pad_link0_tx_data[1].u_pad.u_pad``,105,1016,``link0_tx_data[1]``,out,``sg13g2_IOPadOut30mA``,I/O
   14,west,west,``pad_link0_tx_data[0].u_pad.u_pad``,105,924,``link0_tx_data[0]``,out,``sg13g2_IOPadOut30mA``,I/O
   15,west,west,``pad_link0_rx_data[3].u_pad.u_pad``,105,832,``link0_rx_data[3]``,in,``sg13g2_IOPadIn``,I/O
   16,west,west,``pad_link0_rx_data[2].u_pad.u_pad``,105,740,``link0_rx_data[2]``,in,``sg13g2_IOPadIn``,I/O
   17,west,west,``pad_link0_rx_clk.u_pad``,105,648,``link0_rx_clk``,in,``sg13g2_IOPadIn``,I/O
   18,west,west,``pad_link0_rx_data[1].u_pad.u_pad``,105,556,``link0_rx_data[1]``,in,``sg13g2_IOPadIn``,I/O
   19,west,west,``pad_link0_rx_data[0].u_pad.u_pad``,105,464,``link0_rx_data[0]``,in,``sg13g2_IOPadIn``,I/O
   20,west,west,``pad_iovss_west.g_iovss.u_pad``,105,372,``IOVSS``,ground,``sg13g2_IOPadIOVss``,I/O
   21,west,south,``pad_iovss_south.g_iovss.u_pad``,372,105,``IOVSS``,ground,``sg13g2_IOPadIOVss``,I/O
   22,south,south,``pad_link2_rx_data[0].u_pad.u_pad``,464,105,``link2_rx_data[0]``,in,``sg13g2_IOPadIn``,I/O
   23,south,south,``pad_link2_rx_data[1].u_pad.u_pad``,556,105,``link2_rx_data[1]``,in,``sg13g2_IOPadIn``,I/O
   24,south,south,``pad_link2_rx_clk.u_pad``,648,105,``link2_rx_clk``,in,``sg13g2_IOPadIn``,I/O
   25,south,south,``pad_link2_rx_data[2].u_pad.u_pad``,740,105,``link2_rx_data[2]``,in,``sg13g2_IOPadIn``,I/O
   26,south,south,``pad_link2_rx_data[3].u_pad.u_pad``,832,105,``link2_rx_data[3]``,in,``sg13g2_IOPadIn``,I/O
   27,south,south,``pad_link2_tx_data[0].u_pad.u_pad``,924,105,``link2_tx_data[0]``,out,``sg13g2_IOPadOut30mA``,I/O
   28,south,south,``pad_link2_tx_data[1].u_pad.u_pad``,1016,105,``link2_tx_data[1]``,out,``sg13g2_IOPadOut30mA``,I/O
   29,south,south,``pad_link2_tx_clk.u_pad``,1108,105,``link2_tx_clk``,out,``sg13g2_IOPadOut30mA``,I/O
   30,south,south,``pad_link2_tx_data[2].u_pad.u_pad``,1200,105,``link2_tx_data[2]``,out,``sg13g2_IOPadOut30mA``,I/O
   31,south,south,``pad_link2_tx_data[3].u_pad.u_pad``,1292,105,``link2_tx_data[3]``,out,``sg13g2_IOPadOut30mA``,I/O
   32,south,south,``pad_vdd_south.g_vdd.u_pad``,1384,105,``VDD``,power,``sg13g2_IOPadVdd``,core
   33,south,south,``pad_vss_south.g_vss.u_pad``,1476,105,``VSS``,ground,``sg13g2_IOPadVss``,core
   34,south,south,``pad_link3_rx_data[0].u_pad.u_pad``,1568,105,``link3_rx_data[0]``,in,``sg13g2_IOPadIn``,I/O
   35,south,south,``pad_link3_rx_data[1].u_pad.u_pad``,1660,105,``link3_rx_data[1]``,in,``sg13g2_IOPadIn``,I/O
   36,south,south,``pad_link3_rx_clk.u_pad``,1752,105,``link3_rx_clk``,in,``sg13g2_IOPadIn``,I/O
   37,south,south,``pad_link3_rx_data[2].u_pad.u_pad``,1844,105,``link3_rx_data[2]``,in,``sg13g2_IOPadIn``,I/O
   38,south,south,``pad_link3_rx_data[3].u_pad.u_pad``,1936,105,``link3_rx_data[3]``,in,``sg13g2_IOPadIn``,I/O
   39,south,south,``pad_link3_tx_data[0].u_pad.u_pad``,2028,105,``link3_tx_data[0]``,out,``sg13g2_IOPadOut30mA``,I/O
   40,south,south,``pad_link3_tx_data[1].u_pad.u_pad``,2120,105,``link3_tx_data[1]``,out,``sg13g2_IOPadOut30mA``,I/O
   41,south,south,``pad_link3_tx_clk.u_pad``,2212,105,``link3_tx_clk``,out,``sg13g2_IOPadOut30mA``,I/O
   42,south,south,``pad_link3_tx_data[2].u_pad.u_pad``,2304,105,``link3_tx_data[2]``,out,``sg13g2_IOPadOut30mA``,I/O
   43,east,south,``pad_link3_tx_data[3].u_pad.u_pad``,2396,105,``link3_tx_data[3]``,out,``sg13g2_IOPadOut30mA``,I/O
   44,east,south,``pad_iovdd_south.g_iovdd.u_pad``,2488,105,``IOVDD``,power,``sg13g2_IOPadIOVdd``,I/O
   45,east,east,``pad_iovss_east.g_iovss.u_pad``,2767,376,``IOVSS``,ground,``sg13g2_IOPadIOVss``,I/O
   46,east,east,``pad_vdd_east.g_vdd.u_pad``,2767,472,``VDD``,power,``sg13g2_IOPadVdd``,core
   47,east,east,``pad_host_rx_frame.u_pad``,2767,568,``host_rx_frame``,in,``sg13g2_IOPadIn``,I/O
   48,east,east,``pad_host_rx_data[0].u_pad.u_pad``,2767,664,``host_rx_data[0]``,in,``sg13g2_IOPadIn``,I/O
   49,east,east,``pad_host_rx_data[1].u_pad.u_pad``,2767,760,``host_rx_data[1]``,in,``sg13g2_IOPadIn``,I/O
   50,east,east,``pad_host_rx_data[2].u_pad.u_pad``,2767,856,``host_rx_data[2]``,in,``sg13g2_IOPadIn``,I/O
   51,east,east,``pad_host_rx_data[3].u_pad.u_pad``,2767,952,``host_rx_data[3]``,in,``sg13g2_IOPadIn``,I/O
   52,east,east,``pad_host_rx_clk.u_pad``,2767,1048,``host_rx_clk``,in,``sg13g2_IOPadIn``,I/O
   53,east,east,``pad_host_rx_data[4].u_pad.u_pad``,2767,1144,``host_rx_data[4]``,in,``sg13g2_IOPadIn``,I/O
   54,east,east,``pad_host_rx_data[5].u_pad.u_pad``,2767,1240,``host_rx_data[5]``,in,``sg13g2_IOPadIn``,I/O
   55,east,east,``pad_host_rx_data[6].u_pad.u_pad``,2767,1336,``host_rx_data[6]``,in,``sg13g2_IOPadIn``,I/O
   56,east,east,``pad_host_rx_data[7].u_pad.u_pad``,2767,1432,``host_rx_data[7]``,in,``sg13g2_IOPadIn``,I/O
   57,east,east,``pad_host_tx_frame.u_pad``,2767,1528,``host_tx_frame``,out,``sg13g2_IOPadOut30mA``,I/O
   58,east,east,``pad_host_tx_data[0].u_pad.u_pad``,2767,1624,``host_tx_data[0]``,out,``sg13g2_IOPadOut30mA``,I/O
   59,east,east,``pad_host_tx_data[1].u_pad.u_pad``,2767,1720,``host_tx_data[1]``,out,``sg13g2_IOPadOut30mA``,I/O
   60,east,east,``pad_host_tx_data[2].u_pad.u_pad``,2767,1816,``host_tx_data[2]``,out,``sg13g2_IOPadOut30mA``,I/O
   61,east,east,``pad_host_tx_data[3].u_pad.u_pad``,2767,1912,``host_tx_data[3]``,out,``sg13g2_IOPadOut30mA``,I/O
   62,east,east,``pad_host_tx_clk.u_pad``,2767,2008,``host_tx_clk``,out,``sg13g2_IOPadOut30mA``,I/O
   63,east,east,``pad_host_tx_data[4].u_pad.u_pad``,2767,2104,``host_tx_data[4]``,out,``sg13g2_IOPadOut30mA``,I/O
   64,north,east,``pad_host_tx_data[5].u_pad.u_pad``,2767,2200,``host_tx_data[5]``,out,``sg13g2_IOPadOut30mA``,I/O
   65,north,east,``pad_host_tx_data[6].u_pad.u_pad``,2767,2296,``host_tx_data[6]``,out,``sg13g2_IOPadOut30mA``,I/O
   66,north,east,``pad_host_tx_data[7].u_pad.u_pad``,2767,2392,``host_tx_data[7]``,out,``sg13g2_IOPadOut30mA``,I/O
   67,north,east,``pad_iovdd_east.g_iovdd.u_pad``,2767,2488,``IOVDD``,power,``sg13g2_IOPadIOVdd``,I/O
   68,north,,,,,not connected,,,
   69,north,north,``pad_scan_en.u_pad``,2392,2767,``scan_en``,in,``sg13g2_IOPadIn``,I/O
   70,north,north,``pad_test_mode.u_pad``,2200,2767,``test_mode``,in,``sg13g2_IOPadIn``,I/O
   71,north,north,``pad_rst_n.u_pad``,2008,2767,``rst_n``,in,``sg13g2_IOPadIn``,I/O
   72,north,north,``pad_cycle_start.u_pad``,1816,2767,``cycle_start``,in,``sg13g2_IOPadIn``,I/O
   73,north,north,``pad_clk_tx.u_pad``,1624,2767,``clk_tx``,in,``sg13g2_IOPadIn``,I/O
   74,north,north,``pad_clk_core.u_pad``,1432,2767,``clk_core``,in,``sg13g2_IOPadIn``,I/O
   75,north,north,``pad_vss_north.g_vss.u_pad``,1240,2767,``VSS``,ground,``sg13g2_IOPadVss``,core
   76,north,north,``pad_spi_miso.u_pad``,1048,2767,``spi_miso``,out,``sg13g2_IOPadOut30mA``,I/O
   77,north,north,``pad_spi_sclk.u_pad``,856,2767,``spi_sclk``,in,``sg13g2_IOPadIn``,I/O
   78,north,north,``pad_spi_mosi.u_pad``,664,2767,``spi_mosi``,in,``sg13g2_IOPadIn``,I/O
   79,north,north,``pad_spi_cs_n.u_pad``,472,2767,``spi_cs_n``,in,``sg13g2_IOPadIn``,I/O
   80,north,,,,,not connected,,,
   81,north,west,``pad_iovdd_west.g_iovdd.u_pad``,105,2488,``IOVDD``,power,``sg13g2_IOPadIOVdd``,I/O
   82,north,west,``pad_link1_tx_data[3].u_pad.u_pad``,105,2396,``link1_tx_data[3]``,out,``sg13g2_IOPadOut30mA``,I/O
   83,north,west,``pad_link1_tx_data[2].u_pad.u_pad``,105,2304,``link1_tx_data[2]``,out,``sg13g2_IOPadOut30mA``,I/O
   84,north,west,``pad_link1_tx_clk.u_pad``,105,2212,``link1_tx_clk``,out,``sg13g2_IOPadOut30mA``,I/O


Bonding notes
=============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - as placed
   * - pad cells
     - ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut30mA`` and the four supply pads,
       each 80 x 180 um, from 140 to 320 um from the die edge
   * - bond pads
     - ``bondpad_70x70``, 70 x 70 um on Metal2 to TopMetal2, one on the
       outer edge of each pad cell and centred on it, from 70 to 140 um from
       the die edge
   * - pad pitch
     - west and south 92 um, east 96 um, north 192 um (pads spread evenly
       between the corners); between bond pads that leaves 22, 26 and 122 um
   * - corner cells
     - ``sg13g2_Corner``, 180 x 180 um, lower left corners at (140, 140) N,
       (2552, 140) FN, (140, 2552) FS and (2552, 2552) S
   * - ring
     - pads and I/O fillers (``sg13g2_Filler200`` to ``sg13g2_Filler10000``)
       abut from corner to corner on every side, from 320 to 2552 um, so the
       VDD, VSS, IOVDD and IOVSS rails of the pad cells run unbroken round
       the die
   * - seal ring
     - the kit's seal ring lies inside the die outline, in the 70 um between
       the die edge and the bond pads

VDD has pads on the west, south and east sides, VSS on the west, south and
north; each side has at least one core supply pad. IOVDD and IOVSS pads sit
at the ends of the west, south and east sides. The north side has none; its
one output, ``spi_miso`` at 10 MHz, draws its current through the ring.

Not checked here: the bond-wire lengths and angles, most of all for the
eleven pads bonded round a corner, against the assembly rules of the chosen
package frame (no frame drawing is at hand); simultaneous switching of the
30 mA outputs per supply pad. The forwarded clock ``link1_tx_clk`` (pin 84)
is one of the pads bonded round the northwest corner, so its wire is among
the longest.
