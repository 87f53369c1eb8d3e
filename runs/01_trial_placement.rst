Run 1: trial placement
======================

The first synthesis of the full RTL and the first global placement on the
designed floorplan, at commit a9513ab, with ``make picture``.

Synthesis gave 35,176 cells, 10,207 registers and 5,474 um2 of standard
cells beside 19,599 um2 of macros. The floorplan derived a core of
466.56 x 103.68 um from them. Its height was rounded up to the 2.16 um macro
step, which left the floorplan at 51.8% utilization instead of 53%.

Cells by unit, against the plan
-------------------------------

The registers of the first synthesis, by unit, from
``build/kvs_slice/synth_by_unit.txt``:

================================  ===========  =============
Unit                              Plan flops   Synthesized
================================  ===========  =============
Ingress queue                     1,400        1,416
Key and request pipeline          2,500        3,155
Response queue                    800          779
Ring node and bridge              800          587
Counters                          500          574
Bank write buffers                2,200        2,268
BIST collars, sequencer and TAP   800          1,422
Total                             about 9,000  10,207
================================  ===========  =============

The key pipeline is larger than planned because the hash keeps its partial
CRCs and the item stage holds the lookup word through the freeze. The BIST
figure counts the collars' pipelined compare groups, which the plan left
out. Placement added 7,582 taps and repair buffers to reach 49,313
instances, so the in-flight table stays at 16 entries, the middle of 12 to
24, since an entry is about 40 instances.

Timing
------

Placed, with ideal clocks, scan flops, clock gates, 5% OCV and 35 ps of
setup uncertainty at the slow corner::

    place: worst setup slack 30.8 ps, total negative slack 0.0 ps (budget -59.0 ps)
    u_core.u_hash.s2_chunk_crc[55]$_DFF_P_/D   1080.57 1049.75   30.83 (MET)
    u_core.u_issue.s3_match[8]$_DFF_P_/D        1100.17 1048.08   52.09 (MET)

The worst paths are the CRC of one 64-bit key chunk (S1 to S2) and the lock
check against the in-flight table (S2 to S3). Both met, so no RTL change
followed. The ends of the strip west and east of the outer key macros hold
few cells.

Follow-up: the core height now snaps to the row height (run 2).
