Thunersee-ROP documents
=======================

Thunersee-ROP is one pixel backend slice of a phone GPU, with a selective early
depth test, a bilinear texture filter, blend and their caches, built on ASAP7 at
1.0 GHz. Read the specification first, then the interface document, which you need
for any testbench or model of the slice.

- The `specification <specification.rst>`_ covers units, pipeline, caches, resets,
  floorplan, power grid, clocking and budgets.
- The `interface <interface.rst>`_ gives ports, packet formats, memory layout,
  arithmetic and ordering as seen from outside.
- The `design review <design_review.rst>`_ lists the findings against the first
  architecture, their fixes and the tests that cover them.
- The `protocol models <model.rst>`_ describe the Murphi models of the L2 port and
  the depth pipeline.
- The `flow <flow.rst>`_ describes the implementation stages.
- The `integration notes <integration.rst>`_ cover edges, clocks, resets, power,
  scan and the hand-off views for the GPU top.
- The `run records <../runs/index.rst>`_ give the figures of each flow run that
  decided something.
