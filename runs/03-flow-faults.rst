Run 03: grid rails, scan enable and shift resets
================================================

Three faults of the flow were found on the way to the first placement. Each
was fixed in the stage that caused it.

Rails along the outline
-----------------------

With the core equal to the die, the grid stage failed::

    [WARNING PDN-0195] Removing 2751 via(s) between M1 and M2 at (84.7800 um, 0.0010 um) for VSS
    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_232_2622/VDD at location (174.690um, 62.910um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The row rails are centred on the row edges. The rails of the outer rows
straddled the die edge, and the rail along the notch's south edge lay inside
the notch's obstruction, so the grid generator dropped its vias and the taps
of that row were cut off. The core is now the L set in by 0.54 um on every
edge, and the outline formula takes the margin. After the fix both nets were
reported connected.

Scan enable
-----------

The first shift-mode report after placement showed::

    placed shift: WNS -21890.5 ps, TNS -833926.7 ps
     11504 14024.8 45754.7 10250.4 13251.5 ^ input_scan_en31253/Y (BUFx4_ASAP7_75t_L)

``scan_en`` is held at 0 by case analysis in the functional constraints, and
the design repair skips nets under case analysis, so one buffer drove 11,504
scan-enable and clock-gate pins. The repair stage now lifts the case analysis
on ``scan_en``, ``test_mode`` and ``scan_in`` for the design repair and sets it
again for setup repair. The next repair buffered 18 nets.

Resets in shift mode
--------------------

Shift mode then failed on a reset pin::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_reg_cdc.u_reset_sync.stage1$_DFF_P_ (rising edge-triggered flip-flop clocked by reg_clk)
                               -2354.5   slack (VIOLATED)

The shift constraints gave ``rst_n`` the 3 ns shift budget against ``clk``,
and the 1 ns bound on crossings counted that delay into the register-port
reset synchronizer. The tester holds both resets inactive while it shifts, so
the shift constraints now hold them at 1 by case analysis. Shift mode then
met with +482 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - grid connectivity
     - VDD cut (PSM-0069)
     - both nets connected
   * - shift WNS
     - -21,891 ps
     - -2,354 ps, then +482 ps
