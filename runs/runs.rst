.. ===========================================================================
.. runs.rst : table of the deciding runs
.. ===========================================================================

====
Runs
====

Each row below is one run of the flow at ``BANKS`` = 4 at the slow corner.
The placement runs have ideal clocks and are from commit 458c5c3. The clock
tree and routing runs were made on the working tree before the changes that
their records describe; a ``6_final`` row gives the sign-off command's worst
setup slack over ``func`` and ``bist`` with extracted parasitics, and its DRC
count is the detailed router's. A record of each run that decided something is
in the file named; excerpts of the release runs' reports are in
``release-1.txt``, ``release-2.txt``, ``release-5.txt``, ``release-6.txt``,
``release-9.txt`` and ``release-10.txt``, and of the scratch top runs
``top-spine-2`` to ``top-spine-5`` in ``top-spine.txt``. Their routed
layouts, the top merged with release-2's partitions, are drawn in
``doc/layout_block_top-spine-2.png`` to ``doc/layout_block_top-spine-5.png``
by ``flow/scripts/layout_picture.py`` (layers BOUNDARY and M2 to M7, 1,000
pixels wide, as ``make pictures`` draws ``layout_block.png``).
Excerpts of the scratch run ``top-eco2-1`` (a second ECO round on
release-6's routed top) are in ``top-eco2-1.txt``, and its layout, merged
with release-6's partitions, is drawn the same way in
``doc/layout_block_top-eco2-1.png``. Those of ``top-eco2-2`` and
``top-eco2-3`` (the ECO rounds with edited nets on placement estimates) are
in ``top-eco2-2.txt`` and ``top-eco2-3.txt``. ``top-eco2-2``'s routed GDS, drawn
the same way, gives a file byte for byte equal to ``doc/layout_block.png``
(release-9, whose top came out the same), so that picture stands for both;
``top-eco2-3`` stopped before routing and has no layout. ``release-7`` was
stopped in the switch's ECO round, after its bucket partition was routed;
the next run cleared its build, and no picture of it was drawn.
``release-8`` was stopped before any level was routed.
``top-views-0`` is the top's timing sign-off of release-9's routed top with
the Liberty views of commit b7ee495 (``top-views-0.txt``), and ``boundary-1``
the comparison of those views with flat timing on release-9's databases
(``boundary-1.txt``). ``top-views-1`` rebuilt the top from its floorplan on
release-9's partitions with those views and the scan tail repeaters, signed
off with ``--only timing`` (``top-views-1.txt``); its layout, merged with the
partitions, is ``doc/layout_block_top-views-1.png``. ``top-slew-1`` rebuilt release-9's
top from its tree stage with the scan tail repeaters and release-9's views
(``top-slew-1.txt``); its layout, merged the same way, is
``doc/layout_block_top-slew-1.png``. The switch's mutant runs of this work
(the miters' attempt and the ``test_mode`` check) are recorded in
``closure.rst``, with the miters' results in
``tests/cases/switch_mutants/README.rst``. The testbench changes
and their scratch faults are recorded in ``bench-3.txt``, and the miters of
the switch's mutant survivors in ``tests/cases/switch_mutants/README.rst``.
``bench-4`` is the sign-off command's bench, mutant, coverage and gatesim
groups with the cut reads of ``test=bist`` (``bench-4.txt``). ``views-pad-1``
wrote the switch's view with its clock pad as an instance
(``views-pad-1.txt``), and ``switch-slew-1`` ran the switch's ECO step from
release-9's routed database with a slew touch-up after its last route
(``switch-slew-1.txt``); neither change was kept. ``views-pad-1`` wrote a
view and ``switch-slew-1`` stopped in its ECO step before finishing, so
neither has a GDS or a picture, and ``bench-4`` ran no layout. The routed
block of ``release-10`` is drawn in ``doc/layout_block.png`` and
``doc/readme_block.png`` (``make pictures`` on its build); its partitions
are unchanged from release-9, so ``doc/layout_bucket.png`` and
``doc/layout_switch.png`` stand for both.
``slew-touch-1`` ran the ECO step's new touch-up on copies of release-10's
switch and top (``slew-touch-1.txt``; the WNS there is the flow's own on the
touch-up's extraction, not sign-off's), and ``boundary-2`` to
``boundary-4`` compared the views of this work's generator, change by
change, with flat timing on release-10's databases (``boundary-2.txt``).
None of them wrote a GDS, so none has a picture. ``release-11``
had not finished when its excerpts were taken (``release-11.txt``); its
routed block and switch are drawn in ``doc/layout_block_release-11.png``
and ``doc/layout_switch_release-11.png`` by ``flow/scripts/layout_picture.py``
(the layers and widths of ``make pictures``). Its bucket repeats release-9's
and release-10's, so ``doc/layout_bucket.png`` stands for it.
``release-12`` ran to its end (``release-12.txt``); its partitions are bit
for bit release-11's, so ``doc/layout_switch_release-11.png`` stands for its
switch, and its routed block is drawn in ``doc/layout_block_release-12.png``
the same way. ``top-touch-1`` to ``top-touch-4`` are ECO sessions on a copy
of release-12's top (``top-touch.txt``): the first, a touch-up in a session
of its own, stopped in its route; the second is commit 08947b0's second
round, the third stopped on ODB-0372, and the fourth is commit ec238f8's
second round, judged by a full sign-off run and ``make flat-timing`` on the
scratch copy. Only the fourth wrote a GDS; its routed block, merged with
release-12's partitions, is drawn in ``doc/layout_block_top-touch-4.png`` the
same way.
``release-14`` (commit 94e678b) was stopped after 201 minutes, during the
switch's ECO route, because the top could not have finished within the time
left; only its bucket was judged (``release-14.txt``), and its routed bucket
is drawn in ``doc/layout_bucket_release-14.png``.
``bucket-ir-1`` took release-14's placed bucket through the clock tree again
with the clock buffer spacing of ``flow/scripts/cts_repair.tcl`` to GDS and
sign-off (``bucket-ir-1.txt``); its layout is
``doc/layout_bucket_bucket-ir-1.png``. ``bench-5`` ran no layout.
``release-16`` is ``make signoff`` of commit bb05c54 in release-15's clone
and build folder (the views, the top and the sign-off runs redone, the
partitions' flow stages reused); excerpts are in ``release-16.txt``. Its
DRC column is the router's count; its top's sign-off failed on slew alone. ``repeaters-1`` and ``repeaters-2`` ran the
top's repeater stage on release-16's routed top in a scratch build folder;
the first was stopped in its route (its DRC column gives the router's count
then), and the second's top, finished in a copy of release-16's build, was
signed off without ``--record`` (``repeaters-2.txt``). Its routed GDS,
drawn as ``doc/layout_block_release-17.png`` is, gives a file byte for byte
equal to that picture, so it stands for both. Release-16's GDS was
overwritten by release-17's in the same build folder before it was drawn.
``release-18`` is ``make signoff`` from a clean clone of commit 680dae2,
stopped with its top in the second ECO round (``release-18.txt``); its top
wrote no GDS and has no picture. Drawn with the layers and widths of ``make
pictures``, its routed switch gives a file byte for byte equal to
``doc/layout_switch.png`` and its bucket one equal to
``doc/layout_bucket_bucket-ir-1.png``, so those pictures stand for it.
``release-17`` is ``make signoff`` of commit 8b14b8d in the same clone and
build folder; excerpts are in ``release-17.txt``, and its routed top, with
the partitions merged, is drawn in ``doc/layout_block_release-17.png`` by
``flow/scripts/layout_picture.py`` (layers BOUNDARY and M2 to M7, 1,000
pixels wide).

=====================  =========  ========  =======  =====  ========  =====  ===========  ===========================
Run                    Level      Stage     WNS ps   TNS    Overflow  DRC    Cell area    Record
=====================  =========  ========  =======  =====  ========  =====  ===========  ===========================
bucket-place-1         bucket     3_place   -56.8    --     0         --     1,460 um2    ``bucket_placement.rst``
bucket-place-2         bucket     3_place   +46.8    0      0         --     1,450 um2    ``bucket_placement.rst``
bucket-place-3         bucket     3_place   +19.7    0      0         --     1,450 um2    ``bucket_placement.rst``
switch-place-1         switch     3_place   -20.4    -70.8  --        --     4,279 um2    ``switch_placement.rst``
switch-place-2         switch     3_place   +59.1    0      1,672     --     4,279 um2    ``switch_placement.rst``
switch-place-3         switch     3_place   +33.1    0      0         --     4,213 um2    ``switch_placement.rst``
switch-place-4         switch     3_place   +51.5    0      0         --     4,161 um2    ``switch_placement.rst``
top-place-1            top        3_place   -94.1    -1107  --        --     --           ``top_placement.rst``
top-place-2            top        3_place   +1.2     0      0         --     2,595 um2    ``top_placement.rst``
top-place-3            top        3_place   -8.3     -16.8  0         --     2,589 um2    ``top_placement.rst``
bucket-cts-1           bucket     4_cts     -260.3   --     --        --     --           ``partition_backend.rst``
bucket-cts-3           bucket     5_1_grt   +27.4    0      0         --     --           ``partition_backend.rst``
bucket-route-2         bucket     6_final   +41.4    0      0         0      1,520 um2    ``partition_backend.rst``
switch-cts-1           switch     4_cts     --       --     --        --     --           ``partition_backend.rst``
switch-cts-2           switch     5_1_grt   --       --     overflow  --     --           ``partition_backend.rst``
switch-cts-3           switch     5_1_grt   +6.8     0      0         --     --           ``partition_backend.rst``
switch-route-1         switch     6_final   -14.8    -14.8  0         0      4,627 um2    ``partition_backend.rst``
top-route-1            top        6_final   -62.4    -661   0         0      2,520 um2    ``top_backend.rst``
top-route-2            top        6_final   -29.3    -138   0         0      2,550 um2    ``top_backend.rst``
bucket-eco-1           bucket     6_final   --       --     0         0      --           ``closure.rst``
bucket-eco-2           bucket     6_final   +49.3    0      0         0      1,528 um2    ``closure.rst``
switch-eco-1           switch     5_4_eco   -16.6    --     0         0      --           ``closure.rst``
top-eco-1              top        6_final   -31.5    --     0         0      2,568 um2    ``closure.rst``
release-1 bucket       bucket     6_final   +32.3    0      0         0      1,530 um2    ``closure.rst``
release-1 switch       switch     6_final   +11.7    0      0         0      4,619 um2    ``closure.rst``
release-1 top          top        6_final   -134.2   --     0         0      2,531 um2    ``closure.rst``
eco-grt-1 top          top        5_4_eco   -121.8   --     0         0      --           ``closure.rst``
eco-grt-1 switch       switch     5_1_grt   -14.1    --     0         --     --           ``closure.rst``
top-trunk-1            top        5_1_grt   -51.9    --     0         --     --           ``closure.rst``
top-copies-1           top        5_1_grt   -51.8    -3592  0         --     --           ``closure.rst``
top-copies-2           top        6_final   -21.9    --     0         0      2,588 um2    ``closure.rst``
switch-eco-2           switch     5_4_eco   +24.0    --     --        --     --           ``closure.rst``
top-cts-1              top        4_cts     --       --     --        --     --           ``closure.rst``
release-2 bucket       bucket     6_final   +53.9    0      0         0      1,636 um2    ``closure.rst``
release-2 switch       switch     6_final   +13.0    0      0         0      4,649 um2    ``closure.rst``
release-2 top          top        6_final   -25.0    -638   0         0      2,629 um2    ``closure.rst``
top-balance-1          top        4_cts     -4.2     --     --        --     --           ``closure.rst``
top-balance-2          top        5_1_grt   -1.2     --     0         --     --           ``closure.rst``
top-spine-1            top        5_1_grt   +0.1     0      0         --     --           ``closure.rst``
top-spine-2            top        6_final   -10.1    -52    0         0      --           ``closure.rst``
top-spine-3            top        6_final   +14.8    0      0         0      2,611 um2    ``closure.rst``
top-spine-4            top        6_final   +14.4    0      0         0      2,612 um2    ``closure.rst``
top-spine-5            top        6_final   +2.0     0      0         0      2,606 um2    ``closure.rst``
release-3              all        stopped   --       --     --        --     --           ``closure.rst``
release-4              all        stopped   --       --     --        --     --           ``closure.rst``
release-5              all        stopped   --       --     --        --     --           ``closure.rst``
release-6 bucket       bucket     6_final   +68.1    0      0         0      1,636 um2    ``closure.rst``
release-6 switch       switch     6_final   +21.6    0      0         0      4,577 um2    ``closure.rst``
release-6 top          top        6_final   -12.0    -22    0         0      2,607 um2    ``closure.rst``
top-eco2-1             top        6_final   +3.4     0      0         0      --           ``closure.rst``
release-7              all        stopped   --       --     --        --     --           ``closure.rst``
top-eco2-2             top        6_final   +24.9    0      --        --     --           ``closure.rst``
release-8              all        stopped   --       --     --        --     --           ``closure.rst``
top-eco2-3             top        5_4_eco   --       --     --        --     --           ``closure.rst``
release-9 bucket       bucket     6_final   +68.1    0      0         0      1,636 um2    ``closure.rst``
release-9 switch       switch     6_final   +21.6    0      0         0      4,577 um2    ``closure.rst``
release-9 top          top        6_final   +24.9    0      0         0      2,618 um2    ``closure.rst``
boundary-1             all        6_final   --       --     --        --     --           ``closure.rst``
top-views-0            top        6_final   +24.9    0      --        --     --           ``closure.rst``
top-views-1            top        6_final   +8.6     0      --        --     --           ``closure.rst``
top-slew-1             top        6_final   +15.6    0      --        --     --           ``closure.rst``
bench-4                all        RTL       --       --     --        --     --           ``closure.rst``
views-pad-1            switch     6_final   --       --     --        --     --           ``closure.rst``
switch-slew-1          switch     5_4_eco   +21.6    0      --        0      --           ``closure.rst``
release-10 bucket      bucket     6_final   +68.1    0      0         0      1,636 um2    ``closure.rst``
release-10 switch      switch     6_final   +21.6    0      0         0      4,577 um2    ``closure.rst``
release-10 top         top        6_final   +8.6     0      0         0      2,630 um2    ``closure.rst``
slew-touch-1 switch    switch     5_4_eco   +21.7    0      --        0      --           ``closure.rst``
slew-touch-1 top       top        5_4_eco   +8.4     0      --        0      --           ``closure.rst``
boundary-2             all        6_final   --       --     --        --     --           ``closure.rst``
boundary-3             all        6_final   --       --     --        --     --           ``closure.rst``
boundary-4             all        6_final   --       --     --        --     --           ``closure.rst``
release-11 bucket      bucket     6_final   +68.1    0      0         0      1,636 um2    ``closure.rst``
release-11 switch      switch     6_final   +21.7    0      0         0      4,578 um2    ``closure.rst``
release-11 top         top        6_final   +21.3    0      0         0      --           ``closure.rst``, picture
release-12 bucket      bucket     6_final   +68.1    0      0         0      1,636 um2    ``closure.rst``
release-12 switch      switch     6_final   +21.7    0      0         0      4,578 um2    ``closure.rst``
release-12 top         top        6_final   +3.2     0      0         0      --           ``closure.rst``, picture
top-touch-1            top        5_4_eco   --       --     --        --     --           ``closure.rst``
top-touch-2            top        6_final   -13.6    -46.8  --        0      --           ``closure.rst``
top-touch-3            top        5_4_eco   --       --     --        --     --           ``closure.rst``
top-touch-4            top        6_final   +6.2     0      --        0      --           ``closure.rst``, picture
boundary-5             all        6_final   --       --     --        --     --           ``boundary-5.txt``
release-13 bucket      bucket     6_final   +68.1    0      0         0      1,636 um2    ``closure.rst``
release-13 switch      switch     6_final   +21.7    0      0         0      4,578 um2    ``closure.rst``
release-13 top         top        6_final   +14.4    0      0         0      2,630 um2    ``closure.rst``, picture
boundary-6             all        6_final   --       --     --        --     --           ``boundary-6.txt``
bench-5                top        RTL       --       --     --        --     --           ``bench-5.txt``
release-14 bucket      bucket     6_final   +52.8    0      0         0      1,630 um2    ``release-14.txt``, picture
release-14 switch      switch     5_4_eco   --       --     --        --     --           ``release-14.txt``
bucket-ir-1            bucket     6_final   +55.4    0      0         0      1,633 um2    ``bucket-ir-1.txt``, picture
release-15 bucket      bucket     6_final   +55.4    0      0         0      1,633 um2    ``closure.rst``, picture
release-15 switch      switch     6_final   +21.7    0      0         0      4,578 um2    ``closure.rst``, picture
release-15 top         top        5_4_eco   -58.3    --     --        --     --           ``closure.rst``
release-16 bucket      bucket     6_final   +55.4    0      0         0      1,633 um2    ``release-16.txt``
release-16 switch      switch     6_final   +21.7    0      0         0      4,578 um2    ``release-16.txt``
release-16 top         top        6_final   +14.0    0      0         0      2,715 um2    ``release-16.txt``
repeaters-1            top        5_4_eco   --       --     --        49     --           ``closure.rst``
repeaters-2            top        6_final   +14.3    0      --        0      2,715 um2    ``repeaters-2.txt``, picture
release-17 bucket      bucket     6_final   +55.4    0      0         0      1,633 um2    ``release-17.txt``
release-17 switch      switch     6_final   +21.7    0      0         0      4,578 um2    ``release-17.txt``
release-17 top         top        6_final   +14.3    0      0         0      2,715 um2    ``release-17.txt``, picture
release-18 bucket      bucket     6_final   +55.4    0      0         0      1,633 um2    ``release-18.txt``
release-18 switch      switch     6_final   +21.7    0      0         0      4,578 um2    ``release-18.txt``
release-18 top         top        5_4_eco   --       --     --        --     --           ``release-18.txt``
=====================  =========  ========  =======  =====  ========  =====  ===========  ===========================

The synthesis runs at ``BANKS`` = 3 to 6 that chose ``BANKS`` are in
``banks_synthesis.rst``.
