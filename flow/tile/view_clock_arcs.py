import re
import sys

# Before the tile's clock tree exists, its clock net is one unbuffered wire, and the clock-tree arcs of the
# timing view carry that wire's delay as insertion delay. The top would then read the tile's outputs hundreds of
# ps early. These arcs are dropped, so that the view stands for a tile balanced to the top's clock.
raw_path, view_path = sys.argv[1], sys.argv[2]
text = open(raw_path).read()
arc = re.compile(
    r"\n\s*timing\(\) \{\n\s*timing_sense : positive_unate;\n\s*timing_type : (min|max)_clock_tree_path;\n"
    r"(?:\s*(?:cell_rise|cell_fall)\(scalar\) \{\n\s*values\(\"[-\d.e]+\"\);\n\s*\}\n)+\s*\}"
)
text, count = arc.subn("", text)
if "clock_tree_path" in text:
    sys.exit(f"{raw_path}: a clock-tree arc was left in the view")
open(view_path, "w").write(text)
print(f"{view_path}: {count} clock-tree arcs dropped")
