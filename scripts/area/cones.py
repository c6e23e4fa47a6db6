import sys
import threading
from collections import defaultdict


def connect(cells, liberty):
    """sinks of each net, output nets and input nets of each instance"""
    sinks = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for cell_type, instance, pins in cells:
        directions = liberty[cell_type]["pins"] if cell_type in liberty else {}
        for pin, connection in pins.items():
            for net in connection.strip("{} ").split(","):
                net = net.strip().lstrip("\\").strip()
                if not net:
                    continue
                if directions.get(pin) == "output":
                    outputs[instance].append(net)
                else:
                    sinks[net].append((instance, pin))
                    inputs[instance].append(net)
    return sinks, outputs, inputs


def run_deep(work):
    # Cones run deep through buffer and hold chains, so the walk gets a large stack of its own.
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    thread = threading.Thread(target=work)
    thread.start()
    thread.join()


def shares_of(instances, cone):
    result = {}

    def work():
        for instance in instances:
            labels = cone(instance)
            result[instance] = {label: 1.0 / len(labels) for label in labels} if labels else {}

    run_deep(work)
    return result


def forward(instances, label_of_sink, label_of_net, sinks, outputs):
    """instance -> {label: weight} over the labelled endpoints that it feeds, split equally"""
    memo = {}

    def cone(instance):
        if instance in memo:
            return memo[instance]
        memo[instance] = frozenset()
        found = set()
        for net in outputs.get(instance, ()):
            label = label_of_net(net)
            if label:
                found.add(label)
            for sink, pin in sinks.get(net, ()):
                label = label_of_sink(sink, pin)
                if label:
                    found.add(label)
                else:
                    found |= cone(sink)
        memo[instance] = frozenset(found)
        return memo[instance]

    return shares_of(instances, cone)


def backward(instances, label_of_driver, label_of_input, drivers, inputs):
    """the same over what an instance is fed by, for cells that feed nothing labelled"""
    memo = {}

    def cone(instance):
        if instance in memo:
            return memo[instance]
        memo[instance] = frozenset()
        found = set()
        for net in inputs.get(instance, ()):
            label = label_of_input(net)
            if label:
                found.add(label)
            driver = drivers.get(net)
            if driver is None:
                continue
            label = label_of_driver(driver)
            if label:
                found.add(label)
            else:
                found |= cone(driver)
        memo[instance] = frozenset(found)
        return memo[instance]

    return shares_of(instances, cone)
