"""Geometry of the pin patches (flow/pin_patches.py), without OpenROAD.

Coordinates are database units (1 nm). The pin is a turned SRAM's met4 pin,
1.06 um along x and 0.38 um along y, with its outer edge at x = 0.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
from pin_patches import patch_for  # noqa: E402

PIN = (0, 0, 1060, 380)
MIN_WIDTH = 300
failures = []


def expect(name, wire, wanted):
    got = patch_for(wire, PIN, MIN_WIDTH)
    if got != wanted:
        failures.append(f"{name}: patch {got}, expected {wanted}")


# Run A7's case: a met4 wire up the macro's edge, centred on the pin's outer
# edge, ending at the pin's middle. The patch carries it over the pin's
# whole height.
expect("across at the edge", (-150, 190, 150, 3000), (-150, 0, 150, 380))
# The same wire coming from below.
expect("across from below", (-150, -3000, 150, 190), (-150, 0, 150, 380))
# A wire that crosses the pin's whole height needs nothing.
expect("across, full height", (-150, -500, 150, 900), None)
# A wire within the pin's length meets it over its full width.
expect("within the pin", (400, 190, 700, 3000), None)
# A wire along the pin within its height needs nothing.
expect("along, centred", (-2000, 40, 300, 340), None)
# Along the pin but off its middle: joined over one minimum width.
expect("along, offset", (-700, 150, 150, 450), (0, 0, 300, 450))
# No overlap, no patch.
expect("apart", (-2000, 1000, -1000, 1300), None)

# The same cases turned by 90 degrees give the turned patches.
PIN_TURNED = (0, 0, 380, 1060)
got = patch_for((190, -150, 3000, 150), PIN_TURNED, MIN_WIDTH)
if got != (0, -150, 380, 150):
    failures.append(f"turned: patch {got}, expected (0, -150, 380, 150)")

if failures:
    print("\n".join(failures))
    sys.exit(1)
print("pin patches: 8 geometry cases pass")
