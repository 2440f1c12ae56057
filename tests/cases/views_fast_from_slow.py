# bad input for the views check: the fast model written from a session with the slow corner loaded, as a
# hand-off folder in which the fast model carries the slow delays under the fast library's name
import os
import sys

source, target, design = sys.argv[1:4]
os.makedirs(target, exist_ok=True)
for suffix in (".lef", ".v", "_typical.lib", "_slow.lib"):
    link = os.path.join(target, design + suffix)
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(os.path.join(source, design + suffix)), link)
text = open(os.path.join(source, f"{design}_slow.lib")).read()
if f"library ({design}_slow)" not in text:
    sys.exit(f"no library {design}_slow found")
text = text.replace(f"library ({design}_slow)", f"library ({design}_fast)", 1)
open(os.path.join(target, f"{design}_fast.lib"), "w").write(text)
