Ravine-OFI interface specification
==================================

Ravine-OFI takes edge costs and sparse matches (seeds) for tiles of 32x32
nodes, propagates geodesic cost from the seeds over the edge map, fits a
weighted affine motion model at every node, and returns blended, 2x upsampled
flow. This document defines everything that is seen at the ports and
registers of ``ofi_top`` and at the ports of the two hardened partitions
(``ofi_slice`` and ``ofi_stitch``). The reference model in ``model/`` follows
it bit for bit.

Terms
-----

node
   A point of the half-resolution grid. A frame has ``FRAME_WIDTH`` by
   ``FRAME_HEIGHT`` nodes (960 by 540 for 1080p).

tile
   32x32 nodes. Tile (tr, tc) covers node rows ``28*tr`` to ``28*tr+31`` and
   node columns ``28*tc`` to ``28*tc+31``, so neighbouring tiles overlap by 4
   nodes. A frame has ``TILE_COLS`` by ``TILE_ROWS`` tiles (35 by 20), sent in
   row-major order, tile index ``n = 35*tr + tc`` for the default grid. Nodes
   of the last tile column and row past the frame edge are padding: they are
   processed like any node and never reach the output.

local coordinates
   (x, y) with 0 to 31 inside a tile. Node ``i = 32*y + x`` is the raster
   index.

seed
   A match: its node (x, y) inside the tile and its flow (u, v). A tile has 0
   to 256 seeds. The seed index is the seed's position in the tile's seed
   stream, 0 for the first.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 891 MHz (1.122 ns) in operation, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk`` at the pin.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous to ``pclk`` at the pin.

Each reset passes through a two-stage synchroniser in its own domain and acts
synchronously, on assertion and on release. The core domain holds everything
clocked by ``clk``, including the four slices and the stitch.

``pclk`` may stop between APB transfers once CONFIG_PENDING reads 0, while
neither reset is asserted. Events raised meanwhile reach EVENTS after it
restarts.

Edge-cost stream
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``s_edge_tdata``
     - 128
     - in
     - 16 node costs, node ``j`` of the beat in bits ``8j+7:8j``
   * - ``s_edge_tvalid``
     - 1
     - in
     - AXI4-Stream valid
   * - ``s_edge_tready``
     - 1
     - out
     - AXI4-Stream ready, driven from a register
   * - ``s_edge_tlast``
     - 1
     - in
     - last beat of a tile (beat 63)
   * - ``s_edge_tuser``
     - 5
     - in
     - bit 0 start of frame, bits 4:1 frame number

A tile is exactly 64 beats. Beat ``b`` carries nodes ``16b`` to ``16b+15`` in
raster order. Each node cost is an unsigned 8-bit value, the cost of entering
that node. A cost of 255 walls the node off.

``s_edge_tuser[0]`` is 1 on beat 0 of the first tile of a frame and 0 on every
other beat. ``s_edge_tuser[4:1]`` carries the frame number modulo 16 and is
read on beat 0 of every tile. The block counts beats itself. A tile whose
``tlast`` is not on beat 63, or a start of frame on a beat other than beat 0,
raises the FRAMING event, and the beat count is kept.

A start of frame restarts the tile count of the frame at tile 0. A frame
that ends early (a start of frame before ``TILE_COLS*TILE_ROWS`` tiles)
raises FRAMING. A tile past the end of the frame's grid, with no start of frame,
raises FRAMING and is processed as tile 0 of a frame whose number is the
tile's own ``s_edge_tuser[4:1]``.

Seed stream
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``s_seed_tdata``
     - 64
     - in
     - one seed or an empty-tile marker, fields below
   * - ``s_seed_tvalid``
     - 1
     - in
     - AXI4-Stream valid
   * - ``s_seed_tready``
     - 1
     - out
     - AXI4-Stream ready, driven from a register
   * - ``s_seed_tlast``
     - 1
     - in
     - last beat of a tile's seeds
   * - ``s_seed_tuser``
     - 1
     - in
     - start of frame, on the first beat of tile 0's seeds

.. list-table:: Seed beat
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 4:0
     - x
     - local column, unsigned
   * - 9:5
     - y
     - local row, unsigned
   * - 21:10
     - u
     - signed two's complement, 1/4 pixel of the full-resolution image
   * - 33:22
     - v
     - signed two's complement, 1/4 pixel
   * - 47:34
     - reserved
     - 0
   * - 57:48
     - tile index
     - index of the tile in its frame, ``TILE_COLS*tr + tc``
   * - 61:58
     - frame number
     - modulo 16, equal to the edge stream's for the same frame
   * - 62
     - reserved
     - 0
   * - 63
     - empty marker
     - 1 for a tile without seeds

A tile's seeds come in raster order of (y, x), at most 256 of them, with
``tlast`` on the last. A tile without seeds is one beat with bit 63 set and
``tlast`` high, whose seed fields are ignored. A seed beat past the 256th
of a tile is dropped and raises FRAMING. A seed start of frame on a beat other
than a tile's first raises FRAMING. On a tile's first beat it is read only by
stream recovery. Reserved bits are ignored.

The k-th seed tile after a synchronisation point (see `Stream recovery`_)
belongs to the k-th edge tile. When its tile index or frame number differs
from that edge tile's, the SEED_MISMATCH event is raised and the
MISMATCH_TILES counter counts the tile once. The tile is still processed with
the seeds as received.

Flow stream
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``m_flow_tdata``
     - 128
     - out
     - four pixels, pixel ``k`` with u in bits ``32k+15:32k`` and v in bits
       ``32k+31:32k+16``
   * - ``m_flow_tvalid``
     - 1
     - out
     - AXI4-Stream valid
   * - ``m_flow_tready``
     - 1
     - in
     - AXI4-Stream ready
   * - ``m_flow_tlast``
     - 1
     - out
     - last beat of a tile's block
   * - ``m_flow_tuser``
     - 1
     - out
     - start of frame, on the first beat of tile 0's block

Output u and v are signed 16-bit, in 1/16 pixel of the full-resolution image.
Pixel ``k = 0`` is the leftmost of the four. Output follows tile order. Each
tile (tr, tc) gives one block of pixels, described under `Stitch`_, sent row
by row from the top, each row from left to right, four pixels a beat.
``m_flow_tvalid`` stays high until the beat is taken, and the beat does not
change while it waits.

APB
---

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``apb_psel``
     - 1
     - in
     -
   * - ``apb_penable``
     - 1
     - in
     -
   * - ``apb_pwrite``
     - 1
     - in
     -
   * - ``apb_paddr``
     - 12
     - in
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - 32
     - in
     -
   * - ``apb_prdata``
     - 32
     - out
     - valid with ``apb_pready`` in a read's access phase, 0 otherwise
   * - ``apb_pready``
     - 1
     - out
     - low while ``presetn`` holds the APB domain in reset
   * - ``apb_pslverr``
     - 1
     - out
     - valid with ``apb_pready``
   * - ``irq``
     - 1
     - out
     - level, ``|(EVENTS & IRQ_ENABLE)``, from a ``pclk`` register

The interface is APB (AMBA 3 or later) on ``pclk``. Accesses to registers held
in the APB domain, and writes to the core counters, complete in the first cycle
of the access phase. A read of a core counter waits until the value has crossed
from the core (at most 30 ``pclk`` cycles). A read of a core counter while the
APB domain sees the core in reset, or while the core enters reset during the
wait, ends at once with ``apb_pslverr`` high and ``apb_prdata`` 0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x4F464901, from release 1.3.1 0x4F464902, from release 1.3.2
       0x4F464903
     - block identifier and version, see `Release 1.3.1`_ and `Release
       1.3.2`_
   * - 0x004
     - FIT_THRESH
     - RW
     - 0x00001000
     - fit determinant threshold, see `Fit`_
   * - 0x008
     - FRAME_SIZE
     - RW
     - 0x021C03C0
     - bits 9:0 FRAME_WIDTH in nodes, bits 25:16 FRAME_HEIGHT in nodes
   * - 0x00C
     - TILE_GRID
     - RW
     - 0x00001423
     - bits 5:0 TILE_COLS, bits 12:8 TILE_ROWS
   * - 0x010
     - STATUS
     - RO
     - 0x00000001
     - bit 0 CORE_RESET, bit 1 CONFIG_PENDING
   * - 0x014
     - EVENTS
     - RW1C
     - 0
     - bit 0 SEED_MISMATCH, bit 1 ZERO_WEIGHT, bit 2 FRAME_DONE, bit 3
       STREAM_DROP, bit 4 FRAMING
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - bits 4:0, one for each EVENTS bit
   * - 0x01C
     - IRQ_STATUS
     - RO
     - 0
     - bits 4:0 EVENTS AND IRQ_ENABLE, bit for bit (release 1.1)
   * - 0x020
     - ZERO_NODES
     - RO, core
     - 0
     - nodes whose weights summed to 0
   * - 0x024
     - FALLBACK_NODES
     - RO, core
     - 0
     - nodes whose fit fell back to the weighted mean
   * - 0x028
     - FRAMES_DONE
     - RO, core
     - 0
     - frames whose last flow beat has been taken
   * - 0x02C
     - MISMATCH_TILES
     - RO, core
     - 0
     - seed tiles with a wrong tile index or frame number

Unused bits read 0 and are not written. Writes to read-only registers and all
accesses to unmapped offsets complete with no effect, read 0 and give no
error. The four core counters are 32 bits wide, wrap, count in the core
domain and are cleared by a core reset only.

IRQ_STATUS holds no state of its own. A read returns EVENTS AND IRQ_ENABLE as
both stand at the ``pclk`` edge that ends the read's setup phase, the edge at
which a read of EVENTS samples EVENTS. ``irq`` is registered at that same edge,
so in the read's access phase ``irq`` equals the OR of bits 4:0 of
``apb_prdata``. Release 1.0 has no IRQ_STATUS, and there offset 0x01C is
unmapped and reads 0.

CORE_RESET is 1 while the APB domain sees the core in reset, through its
synchroniser. After the release of ``presetn``, CORE_RESET reads 1, and a read
of a core counter ends with ``apb_pslverr``, through the fourth ``pclk`` edge.
CONFIG_PENDING is 1 from a write of FIT_THRESH, FRAME_SIZE or
TILE_GRID, or from the release of either reset, until the core has taken the
register values. A core reset makes the values pending again, so
CONFIG_PENDING also reads 1 from one ``pclk`` cycle after CORE_RESET rises.
Once both domains are out of reset, CONFIG_PENDING clears within 20 ``pclk``
cycles of the last write or reset release.

Software keeps the geometry consistent: ``28*(TILE_COLS-1) < FRAME_WIDTH <=
28*TILE_COLS + 4``, the same for rows and FRAME_HEIGHT, FRAME_WIDTH even and
at most 1,020, TILE_COLS from 1 to 36 and TILE_ROWS from 1 to 20. The block's
behaviour with other values is not defined beyond its keeping to the stream
protocols.

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
     - Raised when
   * - 0
     - SEED_MISMATCH
     - a seed tile's tile index or frame number differs from its edge tile's
   * - 1
     - ZERO_WEIGHT
     - a node's weights sum to 0 (it gets flow 0)
   * - 2
     - FRAME_DONE
     - the last beat of a frame's last tile is taken at ``m_flow``
   * - 3
     - STREAM_DROP
     - a beat is discarded by stream recovery
   * - 4
     - FRAMING
     - a ``tlast``, start of frame or seed count out of place

A frame that ends early raises no FRAME_DONE and is not counted in
FRAMES_DONE.

Events are collected in the core and carried to EVENTS in groups. An event in
the core reaches EVENTS within 40 ``pclk`` cycles while both domains are out of
reset. An event that arrives at the edge of a write that clears its bit leaves
the bit set. Events that the core has not yet passed on are lost when the
core is reset. Events that arrive while the APB domain is in reset wait in the
core until it is released.

Configuration
~~~~~~~~~~~~~

The core never reads the APB registers directly. It works from its own copy,
which it takes from the APB domain in one transfer after each write to
FIT_THRESH, FRAME_SIZE or TILE_GRID and after the release of either reset.
Writes that come while a transfer is under way are carried by a following
transfer, so the core ends with the last values written.

The dispatch applies the core's copy at the first edge beat of each frame
(the beat with start of frame), and every tile of that frame is processed with
the values in force then. Each slice takes FIT_THRESH with the first edge beat
of each of its tiles. A write whose transfer completes before the start of
frame is accepted applies to that frame. For a write near a start of frame
the order is free: the frame uses either the old or the new values, never a
mix.

Release 1.3.2
~~~~~~~~~~~~~

Release 1.3.2 keeps the fit rule of `Release 1.3.1`_ and changes what STATUS
reads while the APB domain sees the core in reset. CONFIG_PENDING then reads
1, as `Registers`_ gives it, since a core in reset holds none of the register
values. A write of FIT_THRESH, FRAME_SIZE or TILE_GRID while the core
is held in reset is followed by STATUS 0x00000003, and so is the first read
after an APB reset alone, until the core has taken the values. Releases 1.3
and 1.3.1 read CONFIG_PENDING as 0 whenever CORE_RESET reads 1, so software
that must run on every release waits for bits 1:0 of STATUS to read 0.

ID reads 0x4F464903. Every other register, port and timing is that of
release 1.3.1.

Streams and tiles
-----------------

Dispatch
~~~~~~~~

Edge tiles are numbered from 0 in the order of their acceptance since the last
core reset. Edge tile ``t`` and the matching seed tile go to slice ``t mod 4``.
A start of frame does not restart this count.

``s_edge_tready`` is high only while the slice that takes the next edge tile
can accept it. Within a tile, edge beats are accepted at most once every four
``clk`` cycles. The first beat of a tile is accepted at least 1,024 cycles after
the first beat of the previous tile. ``s_seed_tready`` is high only while the
slice that takes the next seed tile can accept it, and never in a cycle in
which ``s_edge_tready`` is high.

Every word of an edge beat, and every seed, is written into its slice's SRAM
at most five ``clk`` edges after the edge at which the beat is accepted at the
pins.

Seed tiles can be accepted ahead of the slice's work. A slice takes a tile's
seeds once its fit of the previous tile has ended, and takes its next edge
tile once its fourth sweep has read the last edge costs of the current tile.

Stream recovery
~~~~~~~~~~~~~~~

After a core reset, each input stream discards beats (with ``tready`` high)
until a beat with start of frame. When both streams stand at a start of frame,
their frame numbers are compared. If they differ, the stream whose number is
behind, by 1 to 7 modulo 16, discards up to its next start of frame and the
comparison repeats. A difference of 8 counts the seed stream as behind. When
the numbers are equal, both streams resume at that frame, the tile count
starts at 0, and this is a synchronisation point. STREAM_DROP is raised while
beats are discarded.

Output after a core reset begins with the first block of that frame.

Slice
-----

Each slice processes one tile at a time. Its result is the flow at every
node of the tile.

Lists
~~~~~

Each node keeps a list of 8 entries. An entry is 16 bits: the seed index in
bits 7:0 and the cost in bits 15:8. An entry of cost 255 is empty, and an empty
entry is written as 0xFFFF. A list is kept sorted by the 16-bit entry value,
smallest first, so empty entries come last.

MERGE of a set of candidate entries drops empty candidates, keeps for each
seed index only the candidate of lowest cost, sorts what remains by the
16-bit value (cost, then index) and keeps the first 8, filling with 0xFFFF.

ADD(list, e) adds ``e`` to the cost of each non-empty entry. A sum of 255 or
more makes the entry empty.

Sweeps
~~~~~~

Every list starts empty. Four sweeps run in turn: forward, backward, forward,
backward. A forward sweep visits the nodes in raster order (y from 0 to 31, x
from 0 to 31) and sets

``L[x,y] = MERGE( L[x,y]  +  ADD(L[x,y-1], e[x,y])  +  ADD(L[x-1,y], e[x,y])  +  S[x,y] )``

where ``e[x,y]`` is the node's edge cost, a neighbour outside the tile gives
nothing, and ``S[x,y]`` is, in the first sweep only, the entry (index, cost 0)
of every seed at (x, y). A backward sweep visits y from 31 to 0 and x from 31
to 0, and uses ``L[x,y+1]`` and ``L[x+1,y]``. Every read of a list gives its
latest value, so the neighbours have already been updated in this sweep.

Fit
~~~

After the fourth sweep each node (x, y) fits its flow from its list. Each
non-empty entry of cost ``c`` and seed index ``s`` gives a weight

``w = 2 ** (7 - (c >> 5))``, from 128 for ``c < 32`` to 1 for ``c >= 224``
(to 2 for ``c < 224`` from release 1.3.1, see `Release 1.3.1`_),

with the seed's position taken relative to the node, ``dx = x_s - x`` and
``dy = y_s - y``, and its flow ``u_s``, ``v_s``. Empty entries give nothing.
All of the following are exact integers:

.. code-block:: text

   W  = sum(w)            X  = sum(w*dx)         Y  = sum(w*dy)
   XX = sum(w*dx*dx)      XY = sum(w*dx*dy)      YY = sum(w*dy*dy)
   U  = sum(w*u)          XU = sum(w*dx*u)       YU = sum(w*dy*u)
   V  = sum(w*v)          XV = sum(w*dx*v)       YV = sum(w*dy*v)

   M1 = XX*YY - XY*XY
   M2 = X*YY - XY*Y
   M3 = X*XY - XX*Y
   D  = W*M1 - X*M2 + Y*M3
   NU = U*M1 - XU*M2 + YU*M3
   NV = V*M1 - XV*M2 + YV*M3

D is the determinant of the normal equations of the model ``u = a + b*dx +
c*dy`` and ``NU / D`` is its constant term ``a``, the flow at the node. D is
never negative. The result, in 1/16 pixel, is

* when ``W = 0``: u = v = 0. The node counts in ZERO_NODES and raises
  ZERO_WEIGHT;
* when ``W > 0`` and (``D = 0`` or ``D < FIT_THRESH``): the weighted mean,
  ``u = floor((8*U + W) / (2*W))`` and the same for v. The node counts in
  FALLBACK_NODES;
* otherwise ``u = sat16(floor((8*NU + D) / (2*D)))`` and the same for v.

``floor`` rounds toward minus infinity and ``sat16`` limits to -32768 and
32767. The largest magnitudes are below 2^53 for D and 2^64 for NU and NV.
Padding nodes count in ZERO_NODES and FALLBACK_NODES like any other.

Release 1.3.1
~~~~~~~~~~~~~

Release 1.3.1 changes two things that software can see. An entry of cost
224 or more no longer enters the fit. Its weight is 0, so it adds to none of
W, X, Y, XX, XY, YY, U, XU, YU, V, XV and YV, as an empty entry does. A node
whose entries all cost 224 or more therefore has ``W = 0``, gets flow (0, 0),
counts in ZERO_NODES and raises ZERO_WEIGHT. Entries below 224 keep their
weights, 128 down to 2. MERGE, ADD and the sweeps are unchanged, so entries
of cost 224 to 254 still propagate, sort and fill lists as before.

Every sum of `Fit`_, and with them D, NU, NV and the weighted mean, is taken
over the entries below 224 alone. A node whose list mixes entries below and
above 224 can therefore get another flow than in release 1.3, and can move
from the fitted result to the weighted mean and count in FALLBACK_NODES,
since leaving entries out can only lower D. ZERO_WEIGHT is raised only by a
node with ``W = 0``.

ID reads 0x4F464902, so that software can tell which fit rule the block
applies. Every other register, port and timing is that of release 1.3.

Throughput
~~~~~~~~~~

With both streams never starved and the flow stream never held, each slice
completes a tile (the last result leaving the slice) within 16,500 ``clk``
cycles of completing its previous tile.

Stitch
------

The stitch blends the overlaps of neighbouring tiles, upsamples 2x and packs
the pixels. All arithmetic is on signed integers and ``>>`` is an
arithmetic shift (rounding toward minus infinity). Let ``R`` be a tile's
result and (r, c) local row and column.

Horizontal blend. For a tile with ``tc > 0`` and ``c < 4``

``G[r][c] = ((4-c)*P[r][28+c] + c*R[r][c] + 2) >> 2``

where ``P`` is the result of tile (tr, tc-1). Elsewhere ``G = R``.

Vertical blend. For a tile with ``tr > 0`` and ``r < 4``

``F[r][c] = ((4-r)*Q[28+r][c] + r*G[r][c] + 2) >> 2``

where ``Q`` is the horizontal blend of the tile row above at the same frame
columns. Elsewhere ``F = G``. Row 0 and column 0 of a tile thus take the
earlier tile's value with weight 1, so node row 28 and column 28 of a tile are
final within that tile.

Output block. Tile (tr, tc) gives node columns ``X0 = 28*tc`` to ``X1`` and
node rows ``Y0 = 28*tr`` to ``Y1``, where ``X1 = X0 + 27`` for all but the last
tile column and ``X1 = FRAME_WIDTH - 1`` for the last, and likewise for rows.
Each node (X, Y) of the block gives four pixels, with ``N(X, Y)`` the final
value ``F`` and ``X+1`` and ``Y+1`` replaced by ``FRAME_WIDTH - 1`` and
``FRAME_HEIGHT - 1`` where they pass the frame:

.. code-block:: text

   pixel (2X,   2Y)    N(X,Y)
   pixel (2X+1, 2Y)    (N(X,Y) + N(X+1,Y) + 1) >> 1
   pixel (2X,   2Y+1)  (N(X,Y) + N(X,Y+1) + 1) >> 1
   pixel (2X+1, 2Y+1)  (N(X,Y) + N(X+1,Y) + N(X,Y+1) + N(X+1,Y+1) + 2) >> 2

u and v are computed alike and apart. The block is sent as pixel rows ``2*Y0``
to ``2*Y1+1``, each from pixel column ``2*X0`` to ``2*X1+1``. A full block is
56 rows of 14 beats. For the default geometry the last tile column gives 16
pixels a row and the last tile row 16 rows, so the frame is 1920 by 1080
pixels.

Partition ports
---------------

Partition ports are registered on both sides, except where noted. Valid and
ready interfaces transfer on a rising edge at which both are high. A valid beat
and its data are held until taken. A partition's ``rst_n`` acts at the first
``clk`` edge at which it is low. The partition's outputs are low from that edge
on, and one cycle of reset clears it.

.. list-table:: ofi_slice
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - core clock and synchronised core reset
   * - ``dl_data``
     - 128
     - in
     - edge beat, or a seed beat in bits 63:0, broadcast to all slices
   * - ``dl_valid``
     - 1
     - in
     - a beat for this slice
   * - ``dl_kind``
     - 2
     - in
     - 0 edge, 1 seed, 2 empty-tile marker, 3 not used
   * - ``dl_last``
     - 1
     - in
     - last beat of the tile for this kind
   * - ``dl_credit``
     - 1
     - out
     - one-cycle pulse, one tile credit
   * - ``cl_data``
     - 32
     - out
     - one node's result, u in bits 15:0 and v in bits 31:16
   * - ``cl_valid``, ``cl_last``
     - 1
     - out
     - valid, and last node of the tile
   * - ``cl_ready``
     - 1
     - in
     - ready
   * - ``cfg_fit_thresh``
     - 32
     - in
     - FIT_THRESH, taken with the first edge beat of a tile
   * - ``st_zero_node``, ``st_fallback_node``
     - 1
     - out
     - one-cycle pulse for each node counted
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - scan

``dl_`` is driven straight from the top's ingress register and feeds the
slice's SRAM write ports and staging register without another register. The
slice writes word 0 of an edge beat (nodes ``16b`` to ``16b+3``, four nodes a
32-bit word, node ``j`` of the word in bits ``8j+7:8j``) at the edge after the
beat appears on ``dl_``, and words 1 to 3 at the three following edges. A seed
beat is written at the edge after it appears. The slice never stalls a beat.

Credits alternate between the two kinds, edge first. After reset the slice
gives an edge credit and then a seed credit. It gives the next edge credit
when its fourth sweep has read the tile's last edge word, and the next seed
credit when its fit ends. One credit admits one tile of that kind. The top
sends edge beats at most once every four cycles and seed beats at most once a
cycle.

The slice sends a tile's results in raster order, 1,024 beats, with
``cl_last`` on the last. ``st_zero_node`` and ``st_fallback_node`` pulse as
the fit produces each node's result. While ``cl_ready`` is low the next tile's
sweeps and fit can run, so its pulses can come before the previous tile's last
results.

.. list-table:: ofi_stitch
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - core clock and synchronised core reset
   * - ``sx_data``
     - 32
     - in
     - one node's result, as ``cl_data``
   * - ``sx_valid``, ``sx_last``
     - 1
     - in
     - valid, last node of the tile
   * - ``sx_tile``
     - 23
     - in
     - the tile's place, held through the tile, fields below
   * - ``sx_ready``
     - 1
     - out
     - ready
   * - ``fo_data``
     - 128
     - out
     - as ``m_flow_tdata``
   * - ``fo_valid``, ``fo_last``, ``fo_user``
     - 1
     - out
     - as ``m_flow_tvalid``, ``m_flow_tlast``, ``m_flow_tuser``
   * - ``fo_ready``
     - 1
     - in
     - ready
   * - ``st_frame_done``
     - 1
     - out
     - one-cycle pulse when the frame's last beat is taken at ``fo_``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - scan

.. list-table:: sx_tile fields
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - start of frame (tile 0)
   * - 1
     - first tile row (tr = 0)
   * - 2
     - first tile column (tc = 0)
   * - 3
     - last tile row
   * - 4
     - last tile column
   * - 10:5
     - tile column tc
   * - 16:11
     - node columns in the block, ``X1 - X0 + 1``
   * - 22:17
     - node rows in the block, ``Y1 - Y0 + 1``

The stitch takes the place of every tile with its data, because geometry
changes at a frame boundary while tiles of the previous frame are still in
flight.

``st_frame_done`` is high in the cycle after the edge at which the last beat of
a frame's last block is taken at ``fo_``, and low in every other cycle.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - shift enable, 0 in operation
   * - ``scan_in``
     - 9
     - in
     - chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - 9
     - out
     - tied low until the chains are stitched

Resets
------

While the synchronised ``rst_n`` is asserted, ``s_edge_tready``,
``s_seed_tready`` and ``m_flow_tvalid`` are low. They fall at the first ``clk``
edge at which the synchronised reset is asserted, so a block in mid-packet
on ``m_flow`` stops without ``tlast``. Beats accepted before that edge are
discarded. While the synchronised ``presetn`` is asserted, ``apb_pready`` and
``irq`` are low.

Core reset alone
   Every core register returns to its reset value: tiles in flight, results,
   counters and undelivered events are discarded. The APB registers keep their
   values. After release the core takes its configuration from the APB domain
   (see `Configuration`_), and only then raises ``tready``, and the streams
   recover as under `Stream recovery`_. A read of a core counter during the
   reset ends with ``apb_pslverr``.

APB reset alone
   The APB registers return to their reset values, EVENTS is cleared and
   ``irq`` falls. ``presetn`` resets the APB master as well, so an APB transfer
   under way when it falls is lost. The core keeps running with its copy of
   the configuration. After release the APB domain sends the reset values to
   the core, which applies them from the next start of frame. Events raised in
   the core meanwhile are delivered after the release.

Both
   Each domain acts as above. Their order of release is free.

Minimum length
   ``rst_n`` must be held low for at least 40 ns and ``presetn`` for at least
   50 ns. Each covers its own synchroniser and one cycle of logic in its
   domain, and three cycles of the other clock, so that the other domain sees
   the reset through its synchroniser and returns every crossing to idle.

Crossings between the two domains use level handshakes (request and
acknowledge return to 0 while either side is in reset), so no toggle has to be
re-based after a reset. A request raised while the other side is in reset is
answered after that side's release.
