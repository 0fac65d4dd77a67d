Cinnamon-BDOF
=============

Cinnamon-BDOF is the bidirectional optical flow refinement block of the 8K
video decoder, a flat ASAP7 block that refines the motion of bi-predicted
16x16 luma blocks and corrects or re-interpolates their prediction.

.. toctree::
   :maxdepth: 2

   spec
   function
   interface
   microarchitecture
   rounds
   integration
   design_review
