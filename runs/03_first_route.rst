Run 3: first route
==================

Clock trees, routing and final views from the stitched placement, at
commit a1d13c9.

Global routing overflowed by 12,163 tracks with layer adjustments of 0.5
to 0.2. The overflow was horizontal, over the bucket macros beside the
central column, where M6 is the only horizontal signal layer. Adjustments
of 0.15 and 0.1 on M2 and M3 and none above gave no overflow. After three
repair rounds on the global routes the design routed with setup +81.1 ps
at the slow corner and hold +12.4 ps at the fast corner, after
extraction.

The router left 10 markers. All of them lay in slivers of 14 to 20 nm
between the backs of the key and metadata columns, which the floorplan had
snapped to the placement grid independently. The fix leaves two halos
between facing macro backs (commit a229135), and the next route (run 4)
ended with 0 markers.
