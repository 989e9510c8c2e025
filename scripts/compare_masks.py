# Per-layer comparison of two GDS files of the macro for a metal-only ECO
import collections
import os
import sys
import time
import traceback
import xml.etree.ElementTree as xml

import klayout.db as db

# The DEF reader keeps each instance name as GDS property 1.
NAME_PROPERTY = 1
WIRING_PREFIXES = ("Metal", "Via", "TopMetal", "TopVia")
DEFAULT_ALLOWED = "Metal1,Metal2,Metal3,Via1,Via2"
LISTED_DIFFERENCES = 20


class Refused(Exception):
    pass


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        raise Refused(f"-rd {name}=... is missing")
    return value


def kit_layer_names(path):
    if not os.path.isfile(path):
        raise Refused(f"no layer properties file {path}")
    names = {}
    for properties in xml.parse(path).getroot().iter("properties"):
        source = properties.findtext("source")
        name = properties.findtext("name")
        if not source or not name or "/" not in source:
            continue
        number, datatype = source.split("@")[0].split("/")
        names.setdefault((int(number), int(datatype)), name)
    return names


def load(path, top_name):
    if not os.path.isfile(path):
        raise Refused(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise Refused(f"{path} has no cell {top_name}")
    return layout, top


def used_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        if not layout.begin_shapes(top, index).at_end():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


def text_layers(layout, top, layers):
    cells = [top.cell_index()] + list(top.each_child_cell())
    found = set()
    pending = list(layers.items())
    seen = set()
    while cells:
        cell = layout.cell(cells.pop())
        if cell.cell_index() in seen:
            continue
        seen.add(cell.cell_index())
        cells.extend(cell.each_child_cell())
        for key, index in pending:
            if key not in found and next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None:
                found.add(key)
    return found


def flat_texts(layout, top, index):
    texts = collections.Counter()
    if index is None:
        return texts
    for text in db.Texts(layout.begin_shapes(top, index)).each():
        texts[(text.string, round(text.x * layout.dbu, 4), round(text.y * layout.dbu, 4))] += 1
    return texts


def xor_layers(before, after, keys, threads, tile):
    """Flat XOR of every layer, all layers in one pass over the tiles."""
    (layout_before, top_before, layers_before), (layout_after, top_after, layers_after) = before, after
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = layout_before.dbu
    results = {}
    script = []
    for number, key in enumerate(keys):
        for side, (layout, top, layers) in (("a", before), ("b", after)):
            if key in layers:
                processor.input(f"{side}{number}", layout.begin_shapes(top, layers[key]))
            else:
                processor.input(f"{side}{number}", db.Region())
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue(";".join(script))
    processor.execute("mask comparison")
    for region in results.values():
        region.merge()
    return results


def draws_base_layers(layout, top, base_keys):
    indexes = [layout.find_layer(number, datatype) for number, datatype in base_keys]
    indexes = [index for index in indexes if index is not None]
    result = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in result:
            result[cell.cell_index()] = any(not cell.bbox_per_layer(index).empty() for index in indexes)
    return result


def placement(instance):
    text = str(instance.dcplx_trans)
    if instance.is_regular_array():
        text += f" array {instance.na}x{instance.nb} {instance.da} {instance.db}"
    return text


def placed_instances(layout, top, base_keys):
    """Named and unnamed cell instances of the top cell, vias left out."""
    base = draws_base_layers(layout, top, base_keys)
    named = {}
    unnamed = collections.Counter()
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        if name is None and not base[instance.cell.cell_index()]:
            continue
        entry = (instance.cell.name, placement(instance))
        if name is None or str(name) in named:
            unnamed[entry] += 1
        else:
            named[str(name)] = entry
    return named, unnamed


def instance_differences(before, after):
    (named_before, unnamed_before), (named_after, unnamed_after) = before, after
    found = collections.defaultdict(list)
    for name in sorted(named_before.keys() | named_after.keys()):
        old = named_before.get(name)
        new = named_after.get(name)
        if new is None:
            found["removed"].append(f"{name} {old[0]} at {old[1]}")
        elif old is None:
            found["added"].append(f"{name} {new[0]} at {new[1]}")
        elif old[0] != new[0]:
            found["swapped"].append(f"{name} {old[0]} -> {new[0]} at {new[1]}")
        elif old[1] != new[1]:
            found["moved"].append(f"{name} {old[0]} from {old[1]} to {new[1]}")
    for (cell, where), count in sorted((unnamed_before - unnamed_after).items()):
        found["removed"].extend([f"unnamed {cell} at {where}"] * count)
    for (cell, where), count in sorted((unnamed_after - unnamed_before).items()):
        found["added"].extend([f"unnamed {cell} at {where}"] * count)
    return found


def allowed_keys(text, names):
    bases = {name.split(".")[0] for name in names.values()}
    allowed = set()
    for entry in text.replace(",", " ").split():
        if entry in bases:
            allowed |= {key for key, name in names.items() if name.split(".")[0] == entry}
        elif entry in names.values():
            allowed |= {key for key, name in names.items() if name == entry}
        elif "/" in entry:
            number, datatype = entry.split("/")
            allowed.add((int(number), int(datatype)))
        else:
            raise Refused(f"allowed layer {entry} is not a layer of the kit")
    return allowed


def main():
    start = time.time()
    top_name = setting("top", "oshun_cpd")
    threads = int(setting("threads", "4"))
    tile = float(setting("tile", "200"))
    kit_layers = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = kit_layer_names(setting("layer_properties", kit_layers))
    allowed = allowed_keys(setting("allowed", DEFAULT_ALLOWED), names)

    layout_before, top_before = load(setting("before"), top_name)
    layout_after, top_after = load(setting("after"), top_name)
    layers_before = used_layers(layout_before, top_before)
    layers_after = used_layers(layout_after, top_after)

    # Layers in the kit's order, then any that the kit does not name
    order = {key: position for position, key in enumerate(names)}
    keys = sorted(layers_before.keys() | layers_after.keys(), key=lambda key: (order.get(key, len(order)), key))

    def name(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    xor = xor_layers((layout_before, top_before, layers_before), (layout_after, top_after, layers_after),
                     keys, threads, tile)

    # Texts are not polygons, so the XOR leaves them out.
    texts_before = text_layers(layout_before, top_before, layers_before)
    texts_after = text_layers(layout_after, top_after, layers_after)
    text_changes = {}
    for key in texts_before | texts_after:
        old = flat_texts(layout_before, top_before, layers_before.get(key))
        new = flat_texts(layout_after, top_after, layers_after.get(key))
        text_changes[key] = sum(((old - new) + (new - old)).values())

    base_keys = [key for key in set(names) | set(keys) if not name(key).startswith(WIRING_PREFIXES)]
    placed_before = placed_instances(layout_before, top_before, base_keys)
    placed_after = placed_instances(layout_after, top_after, base_keys)
    instances = instance_differences(placed_before, placed_after)

    rows = []
    changed = []
    for key in keys:
        area = xor[key].area() * layout_before.dbu ** 2
        pieces = xor[key].count()
        texts = text_changes.get(key, 0)
        if pieces or texts:
            changed.append(key)
            status = "changed" if key in allowed else "changed, held"
        else:
            status = "same"
        rows.append(f"{name(key):22s} {key[0]:>3d}/{key[1]:<3d} {pieces:9d} {area:14.3f} {texts:9d}  {status}")
    held = [key for key in changed if key not in allowed]
    masks = []
    for key in changed:
        if name(key).split(".")[0] not in masks:
            masks.append(name(key).split(".")[0])
    mask_list = ", ".join(masks) if masks else "none"

    kinds = [f"{len(instances[kind])} instance{'s' if len(instances[kind]) > 1 else ''} {kind}"
             for kind in ("moved", "swapped", "added", "removed") if instances[kind]]
    if held or kinds:
        reasons = []
        if kinds:
            reasons.append(", ".join(kinds))
        if held:
            reasons.append("held layers changed: " + ", ".join(name(key) for key in held))
        print("MASKS FAIL: " + "; ".join(reasons))
    elif masks:
        print(f"MASKS PASS, masks changed: {mask_list}")
    else:
        print("MASKS PASS, no mask changed")

    print(f"before {setting('before')}")
    print(f"after  {setting('after')}")
    print(f"allowed {', '.join(setting('allowed', DEFAULT_ALLOWED).replace(',', ' ').split())}")
    print(f"masks changed: {mask_list}")
    for kind in ("moved", "swapped", "added", "removed"):
        for line in instances[kind][:LISTED_DIFFERENCES]:
            print(f"instance {kind}: {line}")
        if len(instances[kind]) > LISTED_DIFFERENCES:
            print(f"instance {kind}: {len(instances[kind]) - LISTED_DIFFERENCES} more")
    print()
    print(f"{'layer':22s} {'gds':7s} {'xor polys':>9s} {'xor area um2':>14s} {'text diff':>9s}  status")
    for row in rows:
        print(row)
    print()
    print(f"compared {len(keys)} layers and {len(placed_before[0]) + sum(placed_before[1].values())} "
          f"placed instances in {time.time() - start:.0f} s ({threads} threads, {tile:g} um tiles)")
    return 1 if held or kinds else 0


try:
    status = main()
except Refused as error:
    print(f"MASKS ERROR: {error}")
    status = 2
except Exception as error:
    print(f"MASKS ERROR: {type(error).__name__}: {error}")
    traceback.print_exc()
    status = 2
sys.stdout.flush()
sys.exit(status)
