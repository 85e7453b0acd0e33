Release 1.1 metal-only change
=============================

These files made release 1.1 from the routed layout of release 1.0: ``ID``
reads 0x53430101 and ``STATUS`` bit 1 reads ``irq``, by 8 spare gates and 23
nets on M2 to M4. They run at commit 9b3c2c2, where the top-level
``Makefile`` includes ``eco/eco.mk`` and ``make release`` builds release 1.0,
applies the change to its routed database and signs off both designs, the
change with ``serpens_csi_eco1.toml`` (kept there under ``signoff/``).

Later releases are full layouts of RTL that carries both changes, so main's
build and landing checks do not read this folder. A metal-only change of a
later release would start from these scripts.

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``rtl.patch``, ``tb.patch``
     - the change to release 1.0's RTL and bench, applied to a copy
   * - ``eco.mk``
     - make rules of the change, its checks and views
   * - ``eco.tcl``
     - spare gates rewired and the changed nets routed below the frozen layers
   * - ``finish.tcl``, ``splice.py``
     - the routed change spliced into the frozen layout, checked and saved
   * - ``mask_diff.py``, ``compare_views.py``
     - the layers that changed, and the views against release 1.0's
   * - ``design.json``, ``serpens_csi_eco1.toml``
     - the sign-off description and configuration of the change
