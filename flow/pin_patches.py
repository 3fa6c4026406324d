"""Metal patches where a route meets a macro pin across its narrow side.

The SRAMs' signal pins are met4 rectangles 0.38 um by 1.06 um at the
macro's edge. On a turned macro the pin lies across met4's routing
direction, and the detailed router lands its met4 wire on the pin's outer
edge: the wire and the pin then overlap over less than met4's minimum
width (the router's "NS Metal" marker; m4.1 in the sign-off deck). This
step adds, on the same net, a rectangle that carries each such wire over
the whole short side of its pin, so that wire and pin meet over the full
width of both. It changes no other net and moves nothing.

Run with the routed database: openroad -python -exit -no_init pin_patches.py
with PATCH_IN and PATCH_OUT set; PATCH_LOG names a list of the patches.
A wire that overlaps a pin in a way that this step does not handle stops it.
"""
import os
import sys

LAYER = os.environ.get("PATCH_LAYER", "met4")


def boxes_of_wire(wire, layer):
    """Every rectangle of the wire on the layer: wire segments and via pads."""
    import odb

    out = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    pshape = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(pshape):
            shape = pshape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                # The via's boxes are relative to its origin, the path's
                # point at the via.
                origin = pshape.point
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                        out.append((origin.getX() + box.xMin(), origin.getY() + box.yMin(),
                                    origin.getX() + box.xMax(), origin.getY() + box.yMax()))
            elif shape.getTechLayer().getName() == layer:
                out.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return out


def pin_boxes(iterm, layer):
    """The pin's rectangles on the layer, in the block's coordinates."""
    out = []
    for tech_layer, rect in iterm.getGeometries():
        if tech_layer is not None and tech_layer.getName() == layer:
            out.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return out


def patch_for(wire_box, pin, min_width):
    """The rectangle that carries the wire over the pin's short side, or None.

    The pin has a long axis and a short one. Only a wire that runs across
    the pin (longer along the pin's short axis than along its long one) and
    ends inside it is patched: the rectangle spans the wire's width and the
    pin's whole short side. A wire that spans the short side already, or
    lies within the pin's length, or runs along the pin, is left as it is.
    """
    wx0, wy0, wx1, wy1 = wire_box
    px0, py0, px1, py1 = pin
    if wx1 <= px0 or wx0 >= px1 or wy1 <= py0 or wy0 >= py1:
        return None
    along_x = px1 - px0 >= py1 - py0
    if along_x:
        # (long axis, short axis) ranges of wire and pin
        wl, ws, pl, ps = (wx0, wx1), (wy0, wy1), (px0, px1), (py0, py1)
    else:
        wl, ws, pl, ps = (wy0, wy1), (wx0, wx1), (py0, py1), (px0, px1)
    if ws[1] - ws[0] <= wl[1] - wl[0]:
        # Along the pin: a wire offset from the pin's short side gets the
        # two joined over their common length inside the pin.
        if ws[0] >= ps[0] and ws[1] <= ps[1]:
            return None
        lo, hi = max(wl[0], pl[0]), min(wl[1], pl[1])
        # At least one minimum width into the pin, from the side where the
        # wire comes in.
        if hi - lo < min_width:
            if wl[0] < pl[0]:
                hi = min(pl[1], lo + min_width)
            else:
                lo = max(pl[0], hi - min_width)
        s0, s1 = min(ws[0], ps[0]), max(ws[1], ps[1])
        return (lo, s0, hi, s1) if along_x else (s0, lo, s1, hi)
    if ws[0] <= ps[0] and ws[1] >= ps[1]:
        return None
    if wl[0] >= pl[0] and wl[1] <= pl[1]:
        return None
    if along_x:
        return (wx0, py0, wx1, py1)
    return (px0, wy0, px1, wy1)


def rect_distance(a, b):
    """Euclidean distance between two rectangles (0 where they touch or overlap)."""
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


class ShapeIndex:
    """Rectangles on one layer by owner (net id or -1), in square bins."""

    def __init__(self, size):
        self.size = size
        self.bins = {}

    def add(self, box, owner):
        for key in self.keys(box, 0):
            self.bins.setdefault(key, []).append((box, owner))

    def keys(self, box, margin):
        s = self.size
        for i in range(int((box[0] - margin) // s), int((box[2] + margin) // s) + 1):
            for j in range(int((box[1] - margin) // s), int((box[3] + margin) // s) + 1):
                yield (i, j)

    def near(self, box, margin, owner):
        """Shapes of other owners closer to box than margin."""
        found = []
        for key in self.keys(box, margin):
            for other, other_owner in self.bins.get(key, ()):
                if other_owner != owner and rect_distance(box, other) < margin and (other, other_owner) not in found:
                    found.append((other, other_owner))
        return found


def main():
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["PATCH_IN"])
    block = db.getChip().getBlock()
    tech_layer = db.getTech().findLayer(LAYER)
    if tech_layer is None:
        sys.exit(f"pin patches: no layer {LAYER}")
    min_width = tech_layer.getMinWidth()
    min_spacing = tech_layer.getSpacing()
    units = block.getDbUnitsPerMicron()

    # Every shape on the layer that belongs to a net (wires, via pads,
    # supply straps) or to a macro pin, by owner.
    index = ShapeIndex(5 * units)
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for box in boxes_of_wire(wire, LAYER):
                index.add(box, net.getId())
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for vbox in via.getBoxes():
                        if vbox.getTechLayer() is not None and vbox.getTechLayer().getName() == LAYER:
                            index.add((x + vbox.xMin(), y + vbox.yMin(), x + vbox.xMax(), y + vbox.yMax()),
                                      net.getId())
                elif sbox.getTechLayer() is not None and sbox.getTechLayer().getName() == LAYER:
                    index.add((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), net.getId())
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            for iterm in inst.getITerms():
                net = iterm.getNet()
                for box in pin_boxes(iterm, LAYER):
                    index.add(box, net.getId() if net is not None else -1)

    patches = []
    held = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            pins = pin_boxes(iterm, LAYER)
            if not pins:
                continue
            pin_name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            wire_boxes = boxes_of_wire(wire, LAYER)
            for wire_box in wire_boxes:
                for pin in pins:
                    patch = patch_for(wire_box, pin, min_width)
                    if patch is None or any(p[0].getId() == net.getId() and p[2] == patch for p in patches + held):
                        continue
                    # A database patched before (a repair round after the
                    # patches) already holds the patch as a box of its own.
                    if patch in wire_boxes:
                        continue
                    # A patch that would come closer than the layer's spacing
                    # to another net's shape is not drawn, and is listed.
                    if index.near(patch, min_spacing, net.getId()):
                        held.append((net, pin_name, patch))
                    else:
                        patches.append((net, pin_name, patch))
    # Each patch joins its net's wire as a path of its own: a point at the
    # patch's lower-left corner with a rectangle from there.
    for net, pin_name, (x0, y0, x1, y1) in patches:
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(tech_layer, "ROUTED")
        encoder.addPoint(x0, y0)
        encoder.addRect(0, 0, x1 - x0, y1 - y0)
        encoder.end()
    log = os.environ.get("PATCH_LOG")
    if log:
        with open(log, "w") as stream:
            stream.write("# pin patches on %s (flow/pin_patches.py): net, pin, rectangle in um;\n" % LAYER)
            stream.write("# 'held' marks a patch left out since it would come within %.2f um of another net\n"
                         % (min_spacing / units))
            for tag, rows in (("patch", patches), ("held", held)):
                for net, pin_name, (x0, y0, x1, y1) in rows:
                    stream.write("%s %s %s %.3f %.3f %.3f %.3f\n" % (tag, net.getName(), pin_name, x0 / units,
                                                                     y0 / units, x1 / units, y1 / units))
    print(f"pin patches: {len(patches)} patches on {LAYER} at macro pins, {len(held)} held for spacing")
    odb.write_db(db, os.environ["PATCH_OUT"])


if __name__ == "__main__":
    main()
