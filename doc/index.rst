Egress queue manager
====================

The egress queue manager (EQM) is the output-queued cell buffer of one fabric output link, with virtual-clock scheduling, on ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol
   integration
   design_review
