import odb


# nets whose wires or via pads on the given layers pass within margin of any of the cells,
# which a cell placed under them would break
def nets_over(block, cells, layers=("M1", "M2"), margin=100):
    # boxes sorted into square bins, so that each shape meets only the boxes near it
    bin_size = 5000
    bins = {}
    for inst in cells:
        box = inst.getBBox()
        grown = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        for column in range(grown[0] // bin_size, grown[2] // bin_size + 1):
            for row in range(grown[1] // bin_size, grown[3] // bin_size + 1):
                bins.setdefault((column, row), []).append(grown)
    found = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path) and net.getName() not in found:
            piece = odb.dbWirePathShape()
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    if via.getBottomLayer().getName() not in layers and via.getTopLayer().getName() not in layers:
                        continue
                elif piece.layer.getName() not in layers:
                    continue
                near = [box for column in range(shape.xMin() // bin_size, shape.xMax() // bin_size + 1)
                        for row in range(shape.yMin() // bin_size, shape.yMax() // bin_size + 1)
                        for box in bins.get((column, row), ())]
                if any(shape.xMin() < x1 and shape.xMax() > x0 and shape.yMin() < y1 and shape.yMax() > y0
                       for x0, y0, x1, y1 in near):
                    found.add(net.getName())
                    break
    return found


# every cell with a pin on the named nets
def cells_on(block, names):
    cells = {}
    for name in names:
        net = block.findNet(name)
        if net is None:
            continue
        for iterm in net.getITerms():
            cells[iterm.getInst().getName()] = iterm.getInst()
    return list(cells.values())


# Nets with a non-default rule are never held. Held, their wires at the cell pins break the
# rule's spacing to the rails (run 17's repair route stood at 104 such markers on M1 and M2,
# all on the clock trunk), which their own route keeps.
def rule_nets(block):
    return {net.getName() for net in block.getNets() if net.getNonDefaultRule() is not None}


# A net's guides, kept as plain numbers. Rect objects still alive when the interpreter ends
# each print a leak warning, 1.5 million lines for this block's guides.
def saved_guides(net):
    saved = []
    for guide in net.getGuides():
        box = guide.getBox()
        saved.append((guide.getLayer(), guide.getViaLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                      guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper()))
    return saved


def restore_guides(net, saved):
    for layer, via_layer, corners, congested, to_term, jumper in saved:
        guide = odb.dbGuide.create(net, layer, via_layer, odb.Rect(*corners), congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)
