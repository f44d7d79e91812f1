.. ----------------------------------------------------------------------
.. index.rst  Index of the rxpe documents
.. ----------------------------------------------------------------------

==========================================
rxpe
==========================================

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
