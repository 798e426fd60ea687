import collections
import sys
import xml.etree.ElementTree as tree

# MARKERS BY RULE
counts = collections.Counter()
for report in sys.argv[1:]:
    for item in tree.parse(report).getroot().iter("item"):
        counts[item.findtext("category").strip("'")] += 1
for rule, count in sorted(counts.items()):
    print(f"{rule}: {count}")
print(f"markers: {sum(counts.values())}")
sys.exit(1 if counts else 0)
