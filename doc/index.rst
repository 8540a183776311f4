..
   ============================================================================
   index.rst : contents of the ROMANSH-PDP documents
   ============================================================================

=====================
ROMANSH-PDP documents
=====================

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   integration
   pins_base
   pins_north
   release_notes
