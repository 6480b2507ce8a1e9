--- a/model/gen_edit_vectors.py
+++ b/model/gen_edit_vectors.py
@@ -57,18 +57,24 @@
 
 
 def make_vector(rng, header, operation=model.KEEP, routed=True, length=None, pointer=None,
-                port=None, vlan=None, priority=None, source=None):
+                port=None, vlan=None, priority=None, source=None, keep_ttl=None):
     descriptor = model.Descriptor(
         group=rng.randrange(model.GROUPS),
         source=rng.randrange(model.PORTS) if source is None else source,
         length=rng.randrange(64, 1519) if length is None else length,
         pointer=rng.randrange(1 << 32) if pointer is None else pointer,
     )
+    mac = rng.randrange(1 << 48)
+    priority = rng.randrange(8) if priority is None else priority
+
+    # Draw bits [63:53] in one call, as release 2.1 did, to keep its random sequence
+    upper = rng.randrange(1 << 11)
     profile = model.Profile(
-        mac=rng.randrange(1 << 48),
+        mac=mac,
         operation=operation,
-        priority=rng.randrange(8) if priority is None else priority,
-        reserved=rng.randrange(1 << 11),
+        priority=priority,
+        keep_ttl=bool(upper & 1) if keep_ttl is None else keep_ttl,
+        reserved=upper >> 1,
     )
     port = rng.randrange(model.PORTS) if port is None else port
     vlan = rng.randrange(1 << 12) if vlan is None else vlan
@@ -120,11 +126,14 @@
                                       (model.INSERT, False, 16383)):
         vectors.append(make_vector(rng, make_header(rng, tagged=tagged), operation, length=length))
 
-    # Cover the pointer move on insert, including its wrap
-    for operation, tagged, pointer in ((model.INSERT, False, 0), (model.INSERT, True, 3),
-                                       (model.REPLACE, False, 4), (model.INSERT, False, 0xFFFFFFFF),
-                                       (model.STRIP, True, 2)):
-        vectors.append(make_vector(rng, make_header(rng, tagged=tagged), operation, pointer=pointer))
+    # Cover the pointer move on insert, including its wrap. The tagged insert has bit 53 clear,
+    # because the drawn bit would otherwise leave no routed, tagged insert whose TTL is edited.
+    for operation, tagged, pointer, keep_ttl in ((model.INSERT, False, 0, None), (model.INSERT, True, 3, False),
+                                                 (model.REPLACE, False, 4, None),
+                                                 (model.INSERT, False, 0xFFFFFFFF, None),
+                                                 (model.STRIP, True, 2, None)):
+        vectors.append(make_vector(rng, make_header(rng, tagged=tagged), operation, pointer=pointer,
+                                   keep_ttl=keep_ttl))
 
     # Cover field extremes and a kept DEI bit
     vectors.append(make_vector(rng, make_header(rng, tagged=True, tci=0x1FFF), model.REPLACE,
@@ -170,15 +179,24 @@
     performed = model.performed_operation(operation, tagged)
     length = vector["descriptor"].length
     offset = model.ipv4_offset(header)
+    keep_ttl = vector["profile"].keep_ttl
     found = {f"tag {'tagged' if tagged else 'untagged'} {model.OPERATION_NAMES[operation]}",
              "routed" if routed else "not routed"}
 
     if routed and offset is None:
         found.add("routed other EtherType")
+        if keep_ttl:
+            found.add("routed other EtherType, keep TTL")
     if routed and offset is not None:
         ttl = header[offset + 8]
         found.add("routed TTL 0" if ttl == 0 else "routed TTL 1" if ttl == 1 else "routed TTL above 1")
+        if ttl == 0 and keep_ttl:
+            found.add("routed TTL 0, keep TTL")
         if ttl:
+            # Name the TTL's state and its IP header's place in the edited header
+            place = offset + {model.INSERT: 4, model.STRIP: -4}.get(performed, 0)
+            found.add("routed keep TTL" if keep_ttl else "routed TTL edited")
+            found.add(f"{'keep TTL' if keep_ttl else 'TTL edited'}, IP header at byte {place}")
             checksum = header[offset + 10] << 8 | header[offset + 11]
             carry = (~checksum & 0xFFFF) + 0xFEFF > 0xFFFF
             found.add("checksum with carry" if carry else "checksum without carry")
@@ -186,6 +204,8 @@
                 found.add(f"checksum {checksum:04X}")
     if not routed and offset is not None and header[offset + 8] > 0:
         found.add("unrouted IPv4")
+        if keep_ttl:
+            found.add("unrouted IPv4, keep TTL")
 
     found.add("length below 128" if length < 128 else "length 128" if length == 128 else "length above 128")
     edited_length = {model.INSERT: length + 4, model.STRIP: length - 4}.get(performed, length)
@@ -204,7 +224,10 @@
     [f"tag {state} {name}" for state in ("untagged", "tagged") for name in model.OPERATION_NAMES]
     + ["routed", "not routed", "routed other EtherType", "routed TTL 0", "routed TTL 1", "routed TTL above 1",
        "checksum with carry", "checksum without carry", "checksum FEFE", "checksum FEFF", "checksum FF00",
-       "unrouted IPv4", "length below 128", "length 128", "length above 128",
+       "unrouted IPv4", "routed keep TTL", "routed TTL edited", "routed other EtherType, keep TTL",
+       "routed TTL 0, keep TTL", "unrouted IPv4, keep TTL"]
+    + [f"{state}, IP header at byte {place}" for state in ("keep TTL", "TTL edited") for place in (14, 18, 22)]
+    + ["length below 128", "length 128", "length above 128",
        "insert reaching the 128-byte cap", "strip above the 124-byte cap", "length wrap",
        "insert pointer", "insert pointer wrap"]
 )
