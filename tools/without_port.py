import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

start = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\b", text, re.M).start()
end = text.index("endmodule", start)
head_end = text.index(";", start)
head = text[start:head_end]
body = text[head_end:end]
for port in ports:
    head = re.sub(r",\s*\\?" + re.escape(port) + r"\b\s*", "", head, count=1)
    head = re.sub(r"\(\s*\\?" + re.escape(port) + r"\b\s*,\s*", "(", head, count=1)
    body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"\b", r"wire\1" + port, body, count=1)
    if not count:
        sys.exit(f"{source}: no output {port}")

open(target, "w").write(text[:start] + head + body + text[end:])
