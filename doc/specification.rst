.. ============================================================================
.. specification.rst
.. Plecotus-IDU specification
.. ============================================================================

#############################
Plecotus-IDU specification
#############################

.. include:: spec/design.rst
.. include:: spec/pipeline.rst
.. include:: spec/flow_control.rst
.. include:: spec/decode.rst
.. include:: spec/control.rst
.. include:: spec/budgets.rst
.. include:: spec/tile_physical.rst
.. include:: spec/top_physical.rst
.. include:: spec/verification.rst
.. include:: spec/timing.rst
.. include:: spec/eco.rst
.. include:: spec/release_1_4.rst
.. include:: spec/release_1_5.rst
.. include:: spec/release_1_6.rst
