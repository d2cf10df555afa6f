import re
import sys

# Above M7 the top carries only its supply mesh, whose straps views.tcl made pins. The writer still obstructs
# every layer that has shapes, over the pins too, so the obstructions on M8 and M9 are dropped here. A signal pin
# on those layers, or a supply net without pins on both, stops the script.
raw_path, lef_path = sys.argv[1], sys.argv[2]
mesh_layers = ("M8", "M9")
text = open(raw_path).read()

# PINS
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1\n", text, re.S):
    use = re.search(r"USE (\S+) ;", body).group(1)
    layers = set(re.findall(r"LAYER (\S+) ;", body))
    if use in ("POWER", "GROUND"):
        if not set(mesh_layers) <= layers:
            sys.exit(f"{raw_path}: supply pin {name} is not on {' and '.join(mesh_layers)}")
    elif layers & set(mesh_layers):
        sys.exit(f"{raw_path}: signal pin {name} on {' '.join(sorted(layers & set(mesh_layers)))}")

# OBSTRUCTIONS
match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not match:
    sys.exit(f"{raw_path}: no obstructions")
groups = re.split(r"\n(?=    LAYER )", match.group(1))
kept = [group for group in groups if re.match(r"\s*LAYER (\S+) ;", group).group(1) not in mesh_layers]
dropped = len(groups) - len(kept)
if dropped != len(mesh_layers):
    sys.exit(f"{raw_path}: expected obstructions on {' and '.join(mesh_layers)}, found {dropped}")
text = text[:match.start(1)] + "\n".join(kept) + text[match.end(1):]
open(lef_path, "w").write(text)
print(f"{lef_path}: obstructions on {' and '.join(mesh_layers)} dropped, {len(kept)} layers kept")
