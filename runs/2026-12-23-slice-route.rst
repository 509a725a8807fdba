Slice routing: edge pins on M5 tracks and the SRAM stack
========================================================

The slice was routed on M2 to M6 from the clock tree stage, with the flow of commit da325da (RTL
a192dec) on 8 threads. Global routing runs without ``-allow_congestion``, so any overflow left
stops the stage, and detailed routing starts only when setup at global route is above -20 ps.

Global route
------------

The first routes overflowed on 1,259 gcell edges; the router's extra rounds cleared them all. The
tightest place is the mouth of the data SRAMs' pin channel, west of their pins.

::

   [INFO GRT-9038] Overflow of the first routes: 24468 tracks on 1259 gcell edges, 1259 edges short of tracks.
   Total          4727531       1118804           23.67%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (202.9, 42.2) (205.2, 44.5) um: 115% of what detailed routing can fill; 2.1% of the die is above 100%.

Usage is 16% on M2 and 25 to 30% on M3 to M6. Setup on the global routes was -12.7 ps (TNS -51 ps),
on the store-in head's gate enable and the scatter's keep bits, and repair there brought it to
+10.3 ps with hold at +10.0 ps.

First detailed route
--------------------

The first detailed route, in a scratch run, stopped after 18 rounds with 1,243 violations:

::

   Violations left: 1241 RightWayOnGridOnly on M5, 1 Cut Spacing on V5, 1 Metal Spacing on M4.
   [WARNING DRT-9910] 1243 violations are left after 18 rounds; this layout does not close.

The 1,241 M5 markers lay exactly on the north and south pins. The pins stood at the x of the top's
M7 tracks (offset 16 nm, pitch 64 nm), while M5 tracks have an offset of 12 nm and a pitch of 48
nm, and no M7 track lies on an M5 track. The technology allows M5 only on its tracks, so every edge
pin broke the rule. The V5 marker sat on one of these pins. The M4 spacing marker lay where the two
data SRAMs abutted: the wire into ``rd_out[0]`` at the bottom of the upper SRAM came within spacing
of the clock and enable pins at the top of the lower one.

Fix
---

* Each edge pin now takes the M5 track nearest its M7 track, 4 to 20 nm away. The pin order file
  keeps the M7 track of each pin, and the floorplan check holds each pin to an M5 track and to its
  M7 track's parity. The top's M7 wire then reaches the pin through a short M6 jog.
* The data SRAMs stand one 2.16 um grid step apart.

The floorplan, placement and tree were rebuilt with both changes. Detailed routing then ended clean
in 6 s, and sign-off's router check found no marker.

========================= ================ ================
figure                    first route      after the fix
========================= ================ ================
router violations         1,243            0
setup WNS, extracted (ps) +21.8 (estimate)  +35.4
hold WNS, extracted (ps)  +10.0 (estimate)  +1.9
wire length (um)          649,048          656,734
========================= ================ ================

Note that the top must place the slice at an x that keeps both grids: a multiple of 0.384 um (six
M7 pitches and eight M5 pitches) keeps the pins on the top's M5 tracks and the M7 parity as well.
