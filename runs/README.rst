.. ============================================================================
.. README.rst
.. Run table and run records
.. ============================================================================

Runs
====

The table lists every run that decided something, failed ones too. Slack
figures are at the slow corner unless a record says otherwise, in ns. A
dash means the stage did not produce the figure. Each record (one .rst file
per run) gives the failing paths or report lines, the diagnosis, the fix
that followed and the figures before and after.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
