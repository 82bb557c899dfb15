Route-27: the node leak mend with resistance-aware global routing (unfinished)
=============================================================================

Route-27 is ``make synth floorplan place cts`` on 10 threads and then
``make signoff`` on 12, in a clean clone of commit 5c492e7. Its RTL is that
of route-25 with the node leak mend of nodeleak-1 in its second form, a gate
of the node clear, and its flow routes globally with resistance awareness
(grt-1). It is the layout that should finish and be signed off. It was
still in its clock tree stage when this record was written, and it is not
finished.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - setup -34.8 ps (TNS -257 ps) after repair, worst on
       ``u_update.spare_valid``, against -42.3 ps in route-25;
       ``u_update.new_node_needed[0]`` at -9.3 ps in the descent loop group

This form of the mend adds no logic to the input of ``new_node_needed``, as
the form of route-26 did, and whether the register stays out of the worst
paths after the clock tree is not yet seen.

Not checked
-----------

Everything after placement.
