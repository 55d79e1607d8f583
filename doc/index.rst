==================================
Snoop filter slice documentation
==================================

These documents describe the four-bank inclusive snoop-filter slice in ASAP7 at
800 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - `Specification <specification.rst>`_
     - the design, pipeline, resets, clocks, test, power and floorplan
   * - `Interface <interface.rst>`_
     - ports, channel formats, ordering, registers, TAP and resets
   * - `Design review <design_review.rst>`_
     - the cases found in review, their fixes and the tests or runs that check them
   * - `Integration notes <integration.rst>`_
     - what the chip must provide and what it receives
   * - `Protocol models <protocol_models.rst>`_
     - the two Murphi models, what they check and leave out, and what they found
