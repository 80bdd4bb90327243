==================
CI flow lane order
==================

The first CI run from a fresh clone (commit ``8daced7``) checked the partition's floorplan on the
globally placed database and failed on one item, while every other step passed::

    FAIL macro halos free of cells: u_tx_seq/_10855__5, g_link\[0\].u_rx_check/_3365_, ...
    rtx_link_group: 20 passed, 1 failed
    6 passed, 1 failed

Global placement leaves cells unlegalised, and some sit in the macro halos until detailed
placement moves them out. The check is right to read halos only on a legal placement, so the
flow lane now runs it after detailed placement, which the top's synthesis already needs for the
partition's views. On the detailed placement of the same run the check passes::

    rtx_link_group: 21 passed, 0 failed

The run took about 30 minutes from a fresh clone with other jobs on the machine: the function
lane (both levels' bench and mutants) about 20 minutes, and the flow lane about 30.
