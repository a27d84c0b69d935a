.. ===========================================================================
.. index.rst : contents of the Pukekohe-FRB documents
.. ===========================================================================

======================
Pukekohe-FRB Documents
======================

Pukekohe-FRB is the foveated tile binner of a headset GPU.
Its documents are the following.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   bus_plan
   design_review
