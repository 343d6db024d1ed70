APB bridge fix of release 1.1.1
===============================

The APB bridge takes the address, direction and write data of a transfer into its request registers and holds
them while the request crosses to the core. In release 1.1 these registers load only in IDLE, and only while no
access phase has been seen. In release 1.1.1 they also load in FINISH, the state after the ready edge, where the
request is low.

The change matters after an abandoned transfer, one whose master dropped ``apb_psel`` and ``apb_penable`` or
changed the bus before ``apb_pready``. Call the edge at which ``apb_pready`` is sampled high for that transfer the
ready edge E. The bridge goes from RESPOND to FINISH at E and back to IDLE at E+1. A next transfer whose setup phase
is sampled at E has its first access phase at E+1, where release 1.1 is in FINISH and does not load, and at E+2
the access phase is already seen. Release 1.1 therefore carries that transfer out with the abandoned transfer's
address, direction and data. Release 1.1.1 loads it at E+1 and carries it out as issued. A compliant master cannot
start its next setup phase before E+1, so its transfers are unchanged.

Cases
-----

The cases below are for a next transfer B after an abandoned transfer A. Edges are ``apb_clk`` rising edges.

.. list-table::
   :header-rows: 1
   :widths: 6 24 25 20 25

   * - Case
     - Bus around E
     - Release 1.1
     - Release 1.1.1
     - ``+test=apb`` phase
   * - (a)
     - Setup phase of B at E, access phase from E+1
     - B is carried out with the address, direction and write data of A, and gets the response of that access
     - B is carried out as issued
     - Write at the ready edge of a dropped read, write at the ready edge of a dropped write, read at the ready
       edge of a dropped write
   * - (b)
     - Setup phase of B at E+1, access phase from E+2
     - B is carried out as issued
     - Same as release 1.1
     - Read one edge after the ready edge
   * - (c)
     - Setup phase of B at E-1, access phase at E
     - B completes at E with the ``apb_pslverr`` and ``apb_prdata`` of A and has no effect
     - Same as release 1.1
     - Access at the ready edge
   * - (d)
     - Setup phase of B at E-2, access phase at E-1 and E
     - Same as (c)
     - Same as release 1.1
     - Access from one edge before the ready edge
   * - (e)
     - Setup phase of B alone at E, then an idle bus
     - No request, no ``apb_pready`` and no effect
     - Same as release 1.1
     - Setup phase alone at the ready edge

In case (a) the bench gives A the 12-bit complement of the address of B and the complement of its write data, so
that A addresses no register and each field taken from A shows on its own. A wrong address or direction leaves the
job window of B unwritten, which a read of JOB_WINDOW shows. A wrong write data gives the job the base of A. That
base cannot be read back, so the bench then runs two-contribution chunks of that job and of a second job whose
window starts at the base of A. Under a wrong base the two windows share rows and both results on egress differ
from the expected sums. After a dropped write, a read of ID at the ready edge shows a wrong direction the other way.

The bench places the setup phase of B from the wait states of a plain transfer of the same direction and address
as A. It then checks that the ready edge of A fell where that count put it, and fails if the case was not met.

Metal change
------------

In release 1.1's routed top each of the bridge's 22 payload registers (12 address bits, the direction and the nine
write data bits that synthesis keeps) holds through an AO32 mux. The mux's A1 input takes the hold select, the
OR3 ``_049609_`` of the two state bits and the seen access phase (high outside IDLE, or once the access phase is
seen), through the buffers ``rebuffer7414`` and ``load_slew41985``. Its B1 input takes the load select, an
inverter of the hold select, through two more buffers. Both state bits reach the OR3 through inverters on the state
registers' QN (``_025611_`` is ``state[0]``, ``_025616_`` is ``state[1]``), and FINISH is both bits high.

``change.tcl`` finds all of this by query from the register names and stops if any of it differs. It then puts
two spares of group 140 between the OR3 and the first buffer:

.. code-block:: text

   idle_load = INVx2(hold)                                  spare_140_inv, about 2.2 um from the OR3
   hold'     = AOI21x1(state[0], state[1], idle_load)       spare_140_aoi21, about 1.3 um from the state inverters
                                                            and 3.8 um from rebuffer7414

so that the select holds in FINISH too, and the load select follows it through the existing inverter. The AOI21
drives one buffer input and the inverter one gate input. Six nets are routed again: the three that the change
joins, the two new ones (``u_apb_bridge_idle_load``, ``u_apb_bridge_payload_hold``) and the group's tie net
``spare_140_low``. All were wired on M1 to M4 in release 1.1, and the change keeps M5 to M9 and every via above
V3 as they were. ``make eco-apb_abandoned`` runs it with the settings of ``settings.mk``.

Base
----

The change applies to release 1.1's routed top. ``base.sha256`` holds the SHA-256 of release 1.1's GDS at every
level, written by ``sha256sum`` from the layouts of its release run (run 13 in ``runs/runs.rst``), and
``make signoff`` checks the rebuilt base against it before anything of the change runs.

Patches
-------

The locked sources of release 1.1 stay as they are. ``make eco-source-apb_abandoned`` copies ``rtl``, ``tb``,
``tests`` and ``model`` into ``build/eco/apb_abandoned/source`` and applies every patch of this folder to the copy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change
   * - ``rtl.patch``
     - The request registers of the bridge also load in FINISH.
   * - ``bench.patch``
     - ``+test=apb`` adds cases (a) to (e) after the abandoned transfers that it already runs. The case files and
       the reference model are unchanged, because the model does not follow the bridge cycle by cycle.
   * - ``trials/*.patch``
     - Partial forms of ``rtl.patch``, each applied to the locked sources in its place. They are not part of
       the release.

To run the bench of the release on the patched copy, use the sign-off configuration of the change::

    make eco-source-apb_abandoned
    signoff run signoff/ralu_top_apb_abandoned.toml --only design,bench

Trials
------

``make eco-trials-apb_abandoned`` checks that ``+test=apb`` tells the fix from release 1.1 and from every partial
form of it. It builds copies of the locked sources with ``bench.patch`` alone and with each trial patch, runs
``+test=apb`` on each in the simulator and on the patched copy last, and prints the first errors of each run. It
fails unless every copy fails the run and the patched copy passes it. The whole target takes a few seconds.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Copy
     - Loaded again in FINISH
     - Checks that fail
   * - ``release_1.1``
     - Nothing
     - All three forms of case (a)
   * - ``address_direction``
     - Address, direction
     - The egress results of both probes, which see the write data alone
   * - ``write_data``
     - Write data
     - All three forms of case (a)
   * - ``address``
     - Address
     - The window after the dropped read, both probes, the read of ID
   * - ``direction``
     - Direction
     - All three forms of case (a)
   * - ``address_write_data``
     - Address, write data
     - The window and the probe after the dropped read, and the read of ID, which see the direction alone
   * - ``direction_write_data``
     - Direction, write data
     - All three forms of case (a), which see the address alone

Cases (b) to (e) pass on every copy, as they must. The trials run in the four-state simulator. The same seven
copies also failed the sign-off bench check, which runs the bench in Verilator, when each was put in place of the
patched copy by hand. The make target does not repeat that.

Bit 31 of the write data differs between A and B, but no check reads it at the ready edge. The JOB_WINDOW write
of case (a) keeps bits 7 to 0 alone, and the bridge loads the write data as one register.
