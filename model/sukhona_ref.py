from dataclasses import dataclass, replace

# SIZES
NODES = 512
RULE_ROWS = 256
RULE_SLOTS = 4
DEPTH_LIMIT = 16
CONFIG_TAG = 0xFFFF
MASK64 = (1 << 64) - 1

# FIELD CODES
SRC_IP = 0
DST_IP = 1
SRC_PORT = 2
DST_PORT = 3
PROTOCOL = 4
VPORT = 5
FIELD_WIDTHS = (32, 32, 16, 16, 8, 8)

# WRITE OPCODES
OP_NODE_WRITE = 1
OP_RULE_WRITE = 2


# KEYS

@dataclass(frozen=True)
class Key:
    src_ip: int
    dst_ip: int
    src_port: int
    dst_port: int
    protocol: int
    vport: int

    def bits(self):
        return ((self.src_ip << 80) | (self.dst_ip << 48) | (self.src_port << 32)
                | (self.dst_port << 16) | (self.protocol << 8) | self.vport)

    def field(self, code):
        values = (self.src_ip, self.dst_ip, self.src_port, self.dst_port, self.protocol, self.vport)
        return values[code] if code < len(values) else 0

    def with_field(self, code, value):
        names = ("src_ip", "dst_ip", "src_port", "dst_port", "protocol", "vport")
        return replace(self, **{names[code]: value & ((1 << FIELD_WIDTHS[code]) - 1)})


def random_key(rng):
    return Key(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16),
               rng.getrandbits(16), rng.getrandbits(8), rng.getrandbits(8))


def flip_random_bit(rng, key):
    code = rng.randrange(6)
    bit = rng.randrange(FIELD_WIDTHS[code])
    return key.with_field(code, key.field(code) ^ (1 << bit))


# NODES

@dataclass(frozen=True)
class Cut:
    field: int = 0
    shift: int = 0
    width: int = 0


def inner_node(base, cut0=Cut(), cut1=Cut()):
    return ((base << 118) | (cut0.field << 115) | (cut0.shift << 110) | (cut0.width << 106)
            | (cut1.field << 103) | (cut1.shift << 98) | (cut1.width << 94))


def leaf_node(row):
    return (1 << 127) | row


def is_leaf(node):
    return (node >> 127) & 1 == 1


def node_cuts(node):
    base = (node >> 118) & 0x1FF
    cut0 = Cut((node >> 115) & 7, (node >> 110) & 31, (node >> 106) & 15)
    cut1 = Cut((node >> 103) & 7, (node >> 98) & 31, (node >> 94) & 15)
    return base, cut0, cut1


def cut_value(cut, key):
    width = min(cut.width, 8)
    return (key.field(cut.field) >> cut.shift) & ((1 << width) - 1)


def child_address(node, key):
    base, cut0, cut1 = node_cuts(node)
    index = (cut_value(cut1, key) << min(cut0.width, 8)) | cut_value(cut0, key)
    return base + index


def child_block(node):
    base, cut0, cut1 = node_cuts(node)
    count = 1 << (min(cut0.width, 8) + min(cut1.width, 8))
    return range(base, base + count)


# RULES

@dataclass(frozen=True)
class Rule:
    src_prefix: int = 0
    dst_prefix: int = 0
    src_len: int = 0
    dst_len: int = 0
    src_port: int = 0
    dst_port: int = 0
    protocol: int = 0
    vport: int = 0
    src_port_any: bool = True
    dst_port_any: bool = True
    protocol_any: bool = True
    vport_any: bool = True

    def bits(self):
        return ((self.src_prefix << 96) | (self.dst_prefix << 64) | (self.src_len << 58)
                | (self.dst_len << 52) | (self.src_port << 36) | (self.dst_port << 20)
                | (self.protocol << 12) | (self.vport << 4) | (int(self.src_port_any) << 3)
                | (int(self.dst_port_any) << 2) | (int(self.protocol_any) << 1) | int(self.vport_any))


EMPTY_RULE_BITS = 63 << 58


def decode_rule(bits):
    return Rule((bits >> 96) & 0xFFFFFFFF, (bits >> 64) & 0xFFFFFFFF, (bits >> 58) & 63,
                (bits >> 52) & 63, (bits >> 36) & 0xFFFF, (bits >> 20) & 0xFFFF,
                (bits >> 12) & 0xFF, (bits >> 4) & 0xFF, bool(bits & 8), bool(bits & 4),
                bool(bits & 2), bool(bits & 1))


def prefix_matches(prefix, length, address):
    length = min(length, 32)
    mask = ((1 << length) - 1) << (32 - length)
    return (prefix ^ address) & mask == 0


def rule_matches(bits, key):
    rule = decode_rule(bits)
    if rule.src_len > 32:
        return False
    return (prefix_matches(rule.src_prefix, rule.src_len, key.src_ip)
            and prefix_matches(rule.dst_prefix, rule.dst_len, key.dst_ip)
            and (rule.src_port_any or rule.src_port == key.src_port)
            and (rule.dst_port_any or rule.dst_port == key.dst_port)
            and (rule.protocol_any or rule.protocol == key.protocol)
            and (rule.vport_any or rule.vport == key.vport))


# MEMORY IMAGE

class Image:
    def __init__(self, nodes, rules):
        self.nodes = list(nodes)
        self.rules = list(rules)

    @classmethod
    def swept(cls):
        nodes = [0] * NODES
        nodes[0] = leaf_node(0)
        return cls(nodes, [EMPTY_RULE_BITS] * (RULE_ROWS * RULE_SLOTS))

    def copy(self):
        return Image(self.nodes, self.rules)

    def apply(self, write):
        if write.opcode == OP_NODE_WRITE:
            self.nodes[write.address] = write.data
        else:
            self.rules[write.address] = write.data


@dataclass(frozen=True)
class Result:
    hit: bool = False
    error: bool = False
    index: int = 0
    visits: int = 0

    def code(self):
        return (int(self.hit) << 11) | (int(self.error) << 10) | self.index


def lookup(image, key):
    address = 0
    for visit in range(1, DEPTH_LIMIT + 1):
        node = image.nodes[address]
        if is_leaf(node):
            row = node & 0xFF
            for slot in range(RULE_SLOTS):
                if rule_matches(image.rules[4 * row + slot], key):
                    return Result(True, False, 4 * row + slot, visit)
            return Result(False, False, 0, visit)
        address = child_address(node, key)
        if address >= NODES:
            return Result(False, True, 0, visit)
    return Result(False, True, 0, DEPTH_LIMIT)


def path_of(image, key):
    path = []
    address = 0
    for _ in range(DEPTH_LIMIT):
        path.append(address)
        node = image.nodes[address]
        if is_leaf(node):
            return path
        address = child_address(node, key)
        if address >= NODES:
            return path
    return path


def reachable(image, root=0):
    nodes = set()
    rows = set()
    stack = [root]
    while stack:
        address = stack.pop()
        if address in nodes or address >= NODES:
            continue
        nodes.add(address)
        node = image.nodes[address]
        if is_leaf(node):
            rows.add(node & 0xFF)
        else:
            stack.extend(child_block(node))
    return nodes, rows


# CONFIGURATION FLITS

@dataclass(frozen=True)
class Write:
    opcode: int
    address: int
    data: int
    swap: bool = False
    retired: bool = False


def node_write(address, data, swap=False, retired=False):
    return Write(OP_NODE_WRITE, address, data, swap, retired)


def rule_write(index, data, swap=False, retired=False):
    return Write(OP_RULE_WRITE, index, data, swap, retired)


def config_header(opcode, half=0, swap=False, retired=False, walker=0, word=0, address=0, sequence=0):
    return ((CONFIG_TAG << 112) | (opcode << 108) | (half << 107) | (int(swap) << 106)
            | (int(retired) << 105) | (walker << 102) | (word << 100) | (address << 90)
            | (sequence << 64))


def write_flits(write, sequence):
    low = config_header(write.opcode, 0, write.swap, write.retired, address=write.address,
                        sequence=sequence) | (write.data & MASK64)
    # The high flit's sequence number is ignored, so it differs from the low flit's on purpose.
    high = config_header(write.opcode, 1, address=write.address,
                         sequence=(sequence + 0x80) & 0xFF) | (write.data >> 64)
    return [low, high]


# TREE BUILDING

class Allocator:
    def __init__(self, first, last):
        self.next = first
        self.last = last

    def take(self, count):
        if self.next + count - 1 > self.last:
            raise ValueError("allocator range exhausted")
        first = self.next
        self.next += count
        return first


def random_cut(rng, width):
    if width == 0:
        return Cut(rng.randrange(8), rng.randrange(32), 0)
    field = rng.randrange(6)
    return Cut(field, rng.randrange(FIELD_WIDTHS[field] - width + 1), width)


def split_width(rng, total):
    first = rng.randint(0, total)
    return first, total - first


class SubtreeBuilder:
    def __init__(self, rng, allocator, node_budget, root_width=2):
        self.rng = rng
        self.allocator = allocator
        self.node_budget = node_budget
        self.root_width = root_width
        self.words = {}
        self.leaves = []

    def build(self, address, levels, is_root=True):
        if levels == 1:
            self.leaves.append(address)
            self.words[address] = None
            return
        if is_root:
            total = self.root_width
        else:
            total = self.rng.choices((0, 1, 2), weights=(50, 45, 5))[0]
            if len(self.words) + (1 << total) * levels > self.node_budget:
                total = 0
        width0, width1 = split_width(self.rng, total)
        base = self.allocator.take(1 << total)
        self.words[address] = inner_node(base, random_cut(self.rng, width0), random_cut(self.rng, width1))
        for child in range(base, base + (1 << total)):
            self.build(child, levels - 1, False)

    def assign_rows(self, rows):
        for address, row in zip(self.leaves, rows):
            self.words[address] = leaf_node(row)


def subtree_levels(image, root):
    levels = {root: 1}
    order = [root]
    for address in order:
        node = image.nodes[address]
        if not is_leaf(node):
            for child in child_block(node):
                if child not in levels:
                    levels[child] = levels[address] + 1
                    order.append(child)
    return levels


# RULE GENERATION

def prefix_like(rng, address, length):
    keep = min(length, 32)
    low_bits = 32 - keep
    noise = rng.getrandbits(low_bits) if low_bits else 0
    return ((address >> low_bits) << low_bits) | noise if low_bits < 32 else noise


def rule_from_key(rng, key, strict=False):
    lengths = (16, 24, 28, 32) if strict else (0, 0, 8, 16, 24, 32, rng.randrange(33))
    src_len = rng.choice(lengths)
    dst_len = rng.choice(lengths + (rng.randrange(33, 64),))
    wildcard = 0.2 if strict else 0.5

    def field_rule(value, bits):
        if rng.random() < wildcard:
            return rng.getrandbits(bits), True
        return value, False

    src_port, src_port_any = field_rule(key.src_port, 16)
    dst_port, dst_port_any = field_rule(key.dst_port, 16)
    protocol, protocol_any = field_rule(key.protocol, 8)
    vport, vport_any = field_rule(key.vport, 8)
    return Rule(prefix_like(rng, key.src_ip, src_len), prefix_like(rng, key.dst_ip, dst_len),
                src_len, dst_len, src_port, dst_port, protocol, vport,
                src_port_any, dst_port_any, protocol_any, vport_any)


def empty_rule_from_key(rng, key):
    rule = rule_from_key(rng, key)
    return replace(rule, src_len=rng.randrange(33, 64))


def match_all_rule():
    return Rule()


# A slot of None is left unwritten, so it keeps the empty rule of the sweep.
def row_rules(rng, keys):
    slots = []
    for slot in range(RULE_SLOTS):
        choice = rng.random()
        if not keys:
            slots.append(None if slot == 3 else rule_from_key(rng, random_key(rng), True).bits())
        elif choice < 0.1:
            slots.append(empty_rule_from_key(rng, rng.choice(keys)).bits())
        elif slot == 3 and choice < 0.25:
            slots.append(None)
        else:
            slots.append(rule_from_key(rng, rng.choice(keys), slot < 2).bits())
    return slots
