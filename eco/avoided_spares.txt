# Spares that eco/metal_patch.py does not take on the release 1.3 base. Each took a four-input
# multiplexer of the patch in a run on that base (release 1.3 record, section Revision 2), and the
# router left two end-of-line spacing violations on M2 between the wires into two of its pins,
# whichever nets the pins carried (all four arrangements of its pins were routed, with the patched
# nets routed again each time).
spare_t18_12  # OAI22xp5, read23: M2 at 12.623-12.649, 146.178-146.196 um
spare_e1_11   # AOI22xp5, hop01: M2 at 35.411-35.437, 246.618-246.636 um
