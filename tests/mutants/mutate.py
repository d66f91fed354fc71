import shutil
import sys
from pathlib import Path

name, out = sys.argv[1], Path(sys.argv[2])
rows = [line.split("\t") for line in Path(__file__).with_name("mutants.tsv").read_text().splitlines() if line]
found = [row for row in rows if row[0] == name]
if len(found) != 1:
    sys.exit("FAIL mutate: no mutant %s" % name)
_, source, line, before, after = found[0]

shutil.rmtree(out, ignore_errors=True)
shutil.copytree("rtl", out)
target = out / Path(source).name
text = target.read_text().split("\n")
index = int(line) - 1
if text[index].count(before) != 1:
    sys.exit("FAIL mutate: %s line %s does not hold '%s' once" % (source, line, before))
text[index] = text[index].replace(before, after)
target.write_text("\n".join(text))
print("mutant %s: %s:%s: %s" % (name, source, line, text[index].strip()))
