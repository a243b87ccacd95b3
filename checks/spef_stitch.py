#!/usr/bin/env python3
# ============================================================================
# spef_stitch.py : one flat SPEF from the top and partition extractions
# ============================================================================

import argparse
import sys
from pathlib import Path

HEADER = ["*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"]
SHARED = ["*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
          "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"]


class StitchError(Exception):
    pass


class Net:
    __slots__ = ("token", "conn", "caps", "res", "port", "last_node")

    def __init__(self, token):
        self.token = token
        self.conn = []
        self.caps = {}
        self.res = []
        self.port = None
        self.last_node = 0


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

# Coupling capacitors are grounded on the node of the net that lists them, at
# full value, which is what read_spef does without -keep_capacitive_coupling.
# It has to happen here because a merged net holds nodes of two extractions,
# and the reader drops a coupling capacitor whose node is on a lower-level net.
def read_spef(path):
    header = {}
    names = {}
    ports = []
    section = None
    net = None
    local = set()
    started = False
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]

            if net is None:
                if key in HEADER:
                    header[key] = " ".join(fields[1:])
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET" and len(fields) == 3:
                    net = Net(fields[1])
                    local = set()
                    section = None
                    if not started:
                        started = True
                        yield "head", (header, names, ports)
                elif section == "map" and len(fields) == 2 and key[0] == "*" and key[1:].isdigit():
                    names[int(key[1:])] = fields[1]
                elif section == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    ports.append(line.rstrip("\n"))
                else:
                    raise _broken(path, number, line)
                continue

            if key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                yield "net", net
                net = None
            elif section == "*CONN" and key in ("*P", "*I") and len(fields) >= 3:
                net.conn.append((key, fields[1], " ".join(fields[2:])))
                local.add(fields[1])
                if key == "*P":
                    if net.port is not None:
                        raise _broken(path, number, line, "second port on one net")
                    net.port = fields[1]
            elif section == "*CAP" and len(fields) in (3, 4):
                nodes = fields[1:-1]
                try:
                    value = float(fields[-1])
                except ValueError:
                    raise _broken(path, number, line) from None
                own = [node for node in nodes if node in local or _subnode(node, net)]
                if not own:
                    raise _broken(path, number, line, f"capacitor with no node on net {net.token}")
                if value > 0.0 or len(nodes) == 1:
                    for node in own:
                        net.caps[node] = net.caps.get(node, 0.0) + value
            elif section == "*RES" and len(fields) == 4:
                for node in fields[1:3]:
                    if node not in local and not _subnode(node, net):
                        raise _broken(path, number, line, f"resistor node not on net {net.token}")
                net.res.append((fields[1], fields[2], fields[3]))
            else:
                raise _broken(path, number, line)
    if net is not None:
        raise StitchError(f"{path}: ends inside *D_NET {net.token}")


def _broken(path, number, line, reason="unparsed line"):
    return StitchError(f"{path}:{number}: {reason}: {line.strip()}")


# A subnode of the net itself; the highest number is kept for new nodes
def _subnode(node, net):
    prefix, _, suffix = node.rpartition(":")
    if prefix == net.token and suffix.isdigit():
        net.last_node = max(net.last_node, int(suffix))
        return True
    return False


def _open(path, design):
    records = read_spef(path)
    kind, head = next(records, (None, None))
    if kind != "head":
        raise StitchError(f"{path}: no *D_NET")
    header, names, ports = head
    if header.get("*DESIGN") != f'"{design}"':
        raise StitchError(f"{path}: *DESIGN {header.get('*DESIGN')}, expected \"{design}\"")
    missing = [key for key in SHARED if key not in header]
    if missing:
        raise StitchError(f"{path}: header lacks {' '.join(missing)}")
    return header, names, ports, records


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

def _write_net(out, token, conn, caps, res):
    out.write(f"\n*D_NET {token} {sum(caps.values()):.6g}\n*CONN\n")
    for kind, node, rest in conn:
        out.write(f"{kind} {node} {rest}\n")
    out.write("*CAP\n")
    for index, (node, value) in enumerate(caps.items(), 1):
        out.write(f"{index} {node} {value:.6g}\n")
    out.write("*RES\n")
    for index, (first, second, value) in enumerate(res, 1):
        out.write(f"{index} {first} {second} {value}\n")
    out.write("*END\n")


# A partition token in the flat design: name-map indices move up by the
# instance's offset, and a name written out in full takes the instance path
def _renamer(instance, offset):
    def rename(node):
        prefix, colon, suffix = node.rpartition(":")
        if not colon:
            prefix, suffix = node, ""
        if prefix.startswith("*"):
            prefix = f"*{int(prefix[1:]) + offset}"
        else:
            prefix = f"{instance}/{prefix}"
        return prefix + colon + suffix
    return rename


def _add_part(conn, caps, res, net, rename, joined):
    def node_of(node):
        return joined if node == net.port else rename(node)
    conn.extend((kind, rename(node), rest) for kind, node, rest in net.conn if kind == "*I")
    for node, value in net.caps.items():
        name = node_of(node)
        caps[name] = caps.get(name, 0.0) + value
    res.extend((node_of(first), node_of(second), value) for first, second, value in net.res)


# Each partition port net joins the top net at the instance pin. The port
# node and the instance-pin node become one new subnode of the top net, and
# the hierarchical pin leaves *CONN, which then lists only leaf pins.
def stitch(top_path, partition_path, instances, out_path):
    top_header, top_names, top_ports, top_nets = _open(top_path, "niwot_agc")
    part_header, part_names, _, part_records = _open(partition_path, "agc_port")
    for key in SHARED:
        if part_header[key] != top_header[key]:
            raise StitchError(f"{key} differs: {part_header[key]} in {partition_path}, "
                              f"{top_header[key]} in {top_path}")
    delimiter = top_header["*DELIMITER"]
    if delimiter != ":" or top_header["*DIVIDER"] != "/":
        raise StitchError(f"{top_path}: divider {top_header['*DIVIDER']} and delimiter {delimiter} "
                          "not handled (/ and : expected)")

    inside = []
    port_nets = {}
    for _, net in part_records:
        if net.port is None:
            inside.append(net)
        else:
            port = part_names[int(net.port[1:])] if net.port.startswith("*") else net.port
            port_nets[port] = net

    instance_tokens = {}
    for index, name in top_names.items():
        if name in instances:
            instance_tokens[f"*{index}"] = name
    for instance in instances:
        if instance not in instance_tokens.values():
            instance_tokens[instance] = instance
    stride = max(part_names) + 1
    offsets = {instance: max(top_names) + 1 + number * stride for number, instance in enumerate(instances)}
    renamers = {instance: _renamer(instance, offsets[instance]) for instance in instances}

    summary = {"top nets": 0, "merged nets": 0, "joined pins": 0, "partition nets": 0, "open ports": 0}
    used = set()
    Path(out_path).parent.mkdir(parents=True, exist_ok=True)
    temporary = Path(f"{out_path}.tmp")
    with open(temporary, "w") as out:
        for key in HEADER:
            if key in top_header:
                out.write(f"{key} {top_header[key]}\n")
        out.write("\n*NAME_MAP\n")
        for index, name in top_names.items():
            out.write(f"*{index} {name}\n")
        for instance in instances:
            for index, name in part_names.items():
                out.write(f"*{index + offsets[instance]} {instance}/{name}\n")
        out.write("\n*PORTS\n")
        for line in top_ports:
            out.write(line + "\n")

        # Top nets, merged where they reach a partition pin
        for _, net in top_nets:
            summary["top nets"] += 1
            joined = {}
            for kind, node, _ in net.conn:
                prefix, _, port = node.rpartition(":")
                if kind == "*I" and prefix in instance_tokens:
                    instance = instance_tokens[prefix]
                    if port not in port_nets:
                        raise StitchError(f"net {net.token} of {top_path} reaches {instance}/{port}, "
                                          f"which has no port net in {partition_path}")
                    if (instance, port) in used:
                        raise StitchError(f"{instance}/{port} on two nets of {top_path}")
                    used.add((instance, port))
                    net.last_node += 1
                    joined[node] = (instance, port, f"{net.token}:{net.last_node}")
            if not joined:
                _write_net(out, net.token, net.conn, net.caps, net.res)
                continue
            renamed = {node: joined_node for node, (_, _, joined_node) in joined.items()}
            conn = [entry for entry in net.conn if entry[1] not in joined]
            caps = {renamed.get(node, node): value for node, value in net.caps.items()}
            res = [(renamed.get(first, first), renamed.get(second, second), value) for first, second, value in net.res]
            for instance, port, node in joined.values():
                _add_part(conn, caps, res, port_nets[port], renamers[instance], node)
            _write_net(out, net.token, conn, caps, res)
            summary["merged nets"] += 1
            summary["joined pins"] += len(joined)

        # Partition nets, once for each instance
        for instance in instances:
            rename = renamers[instance]
            for net in inside:
                _write_net(out, rename(net.token), [(kind, rename(node), rest) for kind, node, rest in net.conn],
                           {rename(node): value for node, value in net.caps.items()},
                           [(rename(first), rename(second), value) for first, second, value in net.res])
                summary["partition nets"] += 1

            # A port left open at the top keeps its partition net, the port
            # node becoming a subnode of it
            for port, net in port_nets.items():
                if (instance, port) in used:
                    continue
                conn, caps, res = [], {}, []
                _add_part(conn, caps, res, net, rename, f"{rename(net.token)}:{net.last_node + 1}")
                _write_net(out, rename(net.token), conn, caps, res)
                summary["open ports"] += 1
    temporary.rename(out_path)
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("partition")
    parser.add_argument("out")
    parser.add_argument("--instances", default="u_port0,u_port1,u_port2,u_port3")
    args = parser.parse_args()
    try:
        summary = stitch(args.top, args.partition, args.instances.split(","), args.out)
    except (OSError, StitchError) as error:
        print(f"ERROR {error}")
        sys.exit(1)
    print(", ".join(f"{count} {name}" for name, count in summary.items()))


if __name__ == "__main__":
    main()
