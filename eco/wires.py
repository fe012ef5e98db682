# ============================================================================
# wires.py              Routed wires as opcode lists, and back
# ============================================================================

import odb

OPS = {}
for name in ("PATH", "JUNCTION", "SHORT", "VWIRE", "POINT", "POINT_EXT", "VIA",
             "TECH_VIA", "RECT", "ITERM", "BTERM", "RULE", "END_DECODE"):
    OPS[getattr(odb.dbWireDecoder, name)] = name


def decode(wire, rects=()):
    """Opcodes of a net's wire. RECT values come from the DEF, since the
    decoder's rectangle cannot be read from Python."""
    rects = list(rects)
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    ops = []
    while True:
        op = OPS[dec.next()]
        if op == "END_DECODE":
            break
        item = {"op": op, "id": dec.getJunctionId()}
        if op in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            item["layer"] = dec.getLayer().getName()
            item["type"] = dec.getWireType()
            if op != "PATH":
                item["junction"] = dec.getJunctionValue()
        elif op == "POINT":
            item["xy"] = list(dec.getPoint())
        elif op == "POINT_EXT":
            item["xy"] = list(dec.getPoint_ext())
        elif op == "VIA":
            item["via"] = dec.getVia().getName()
        elif op == "TECH_VIA":
            item["via"] = dec.getTechVia().getName()
        elif op == "RECT":
            if not rects:
                raise RuntimeError(f"no RECT values for net {wire.getNet().getName()}")
            item["rect"] = list(rects.pop(0)[3:])
        elif op == "ITERM":
            it = dec.getITerm()
            item["iterm"] = [it.getInst().getName(), it.getMTerm().getName()]
        elif op == "BTERM":
            item["bterm"] = dec.getBTerm().getName()
        elif op == "RULE":
            item["rule"] = dec.getRule().getNonDefaultRule().getName()
        ops.append(item)
    if rects:
        raise RuntimeError(f"{len(rects)} RECT values left over for net {wire.getNet().getName()}")
    return ops





def find_via(block, tech, name, source_block=None):
    via = block.findVia(name)
    if via is None and source_block is not None:
        src = source_block.findVia(name)
        if src is not None:
            via = odb.dbVia_copy(block, src)
    return via


def encode(net, ops, source_block=None):
    block = net.getBlock()
    tech = block.getTech()
    old = net.getWire()
    if old is not None:
        odb.dbWire_destroy(old)
    wire = odb.dbWire_create(net)
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    ids = {}
    rule = None
    pending = None
    for item in ops:
        op = item["op"]
        if op in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            layer = tech.findLayer(item["layer"])
            pending = (op, layer, item)
            rule = None
            continue
        if op == "RULE":
            ndr = block.findNonDefaultRule(item["rule"])
            rule = ndr.getLayerRule(pending[1])
            continue
        if pending is not None:
            kind, layer, head = pending
            wtype = head["type"]
            if kind == "PATH":
                if rule is None:
                    enc.newPath(layer, wtype)
                else:
                    enc.newPath(layer, wtype, rule)
            elif kind == "JUNCTION":
                if rule is None:
                    enc.newPath(ids[head["junction"]], wtype)
                else:
                    enc.newPath(ids[head["junction"]], wtype, rule)
            elif kind == "SHORT":
                enc.newPathShort(ids[head["junction"]], layer, wtype)
            else:
                enc.newPathVirtualWire(ids[head["junction"]], layer, wtype)
            pending = None
            rule = None
        if op == "POINT":
            ids[item["id"]] = enc.addPoint(*item["xy"])
        elif op == "POINT_EXT":
            ids[item["id"]] = enc.addPoint(*item["xy"])
        elif op == "VIA":
            ids[item["id"]] = enc.addVia(find_via(block, tech, item["via"], source_block))
        elif op == "TECH_VIA":
            ids[item["id"]] = enc.addTechVia(tech.findVia(item["via"]))
        elif op == "RECT":
            enc.addRect(*item["rect"])
        elif op == "ITERM":
            inst = block.findInst(item["iterm"][0])
            enc.addITerm(inst.findITerm(item["iterm"][1]))
        elif op == "BTERM":
            enc.addBTerm(block.findBTerm(item["bterm"]))
    enc.end()
    return wire


def path_shapes(wire):
    """Segments and vias of a wire as dbShape, RECT patches aside."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


def shapes(wire):
    result = []
    for shape in path_shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            result.append(("via", via.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        else:
            result.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(result)


def def_net_rects(def_path, wanted=None):
    """RECT patches of each regular net, in file order, from a DEF's NETS
    section: {net: [(layer, x, y, dx1, dy1, dx2, dy2), ...]}."""
    rects = {}
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        text = []
        for line in handle:
            if line.startswith("END NETS"):
                break
            text.append(line)
    tokens = " ".join(text).split()
    i = 0
    name = None
    layer = None
    point = [0, 0]
    while i < len(tokens):
        tok = tokens[i]
        if tok == "-" and name is None:
            name = tokens[i + 1]
            layer = None
            i += 2
            continue
        if tok == ";":
            name = None
            i += 1
            continue
        if tok in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[i + 1]
            i += 2
            continue
        if tok == "(" and name is not None and layer is not None:
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            if len(values) >= 2:
                for k in (0, 1):
                    if values[k] != "*":
                        point[k] = int(values[k])
            i = end + 1
            continue
        if tok == "RECT" and name is not None and layer is not None:
            values = [int(v) for v in tokens[i + 2:i + 6]]
            if wanted is None or name in wanted:
                rects.setdefault(name, []).append((layer, point[0], point[1], *values))
            i += 7
            continue
        i += 1
    return rects
