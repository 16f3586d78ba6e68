"""Put a frozen table's except list, written by flow/frozen_except.tcl,
between the "except list" markers of a sign-off configuration."""
import sys

config, fragment = sys.argv[1], sys.argv[2]
text = open(config).read()
begin = text.find("# except list: begin")
end = text.find("# except list: end")
if begin < 0 or end < begin:
    sys.exit(f"splice_except: {config} has no except list markers")
begin = text.index("\n", begin) + 1
body = open(fragment).read()
if not body.startswith("except = [") or "\nreason = " not in body:
    sys.exit(f"splice_except: {fragment} is not an except list")
open(config, "w").write(text[:begin] + body.rstrip("\n") + "\n" + text[end:])
print(f"splice_except: {config} updated from {fragment}")
