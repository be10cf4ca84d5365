Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Figures are those printed by the run named in the first column, at the commit given. A dash means the stage did not produce the figure.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records of single runs are in the ``.rst`` files beside this one.
