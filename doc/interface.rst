.. ============================================================================
.. interface.rst
.. Plecotus-IDU ports, micro-op format and registers
.. ============================================================================

###################################
Plecotus-IDU interface
###################################

.. include:: interface/ports.rst
.. include:: interface/uop.rst
.. include:: interface/registers.rst
.. include:: interface/ordering.rst
