import re

STATEMENT_END = re.compile(r";")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "inout", "wire", "assign"}
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def bits(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(part) for part in text[1:-1].split(",") if part.strip()]
    return [net_name(text)]


class Netlist:
    def __init__(self, path):
        self.module = None
        self.instances = {}
        self.aliases = {}
        self.ports = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in STATEMENT_END.split(text):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word == "module":
                if self.module is not None:
                    raise ValueError("more than one module in " + path)
                self.module = statement.split()[1].split("(")[0]
                continue
            if word == "endmodule":
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
                word = statement.split(None, 1)[0]
            if word == "assign":
                match = ASSIGN.match(statement)
                if not match:
                    raise ValueError("unread assign: " + statement[:80])
                self.aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            if word in ("input", "output"):
                match = PORT.match(statement)
                if not match:
                    raise ValueError("unread port: " + statement[:80])
                direction, high, low, port = match.groups()
                if high is None:
                    self.ports[port] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{port}[{index}]"] = direction
                continue
            if word in KEYWORDS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError("unread statement: " + statement[:80])
            master, name, body = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net:
                    pins[pin] = bits(net)
            self.instances[name] = (master, pins)
        if self.module is None:
            raise ValueError("no module in " + path)
        self._build_loads()

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def _build_loads(self):
        self.pins_on = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    self.pins_on.setdefault(self.resolve(net), []).append((name, pin))
        self.ports_on = {}
        for port, net in self.aliases.items():
            self.ports_on.setdefault(self.resolve(net), []).append(port)

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        if not nets or len(nets) != 1:
            return None
        return self.resolve(nets[0])
