// Bench driver that dumps the unit's activity over one window of a run
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vactivity.h"

static const char *plusarg(int argc, char **argv, const char *name) {
    size_t length = strlen(name);
    for (int index = 1; index < argc; index++) {
        const char *word = argv[index];
        if (word[0] == '+' && strncmp(word + 1, name, length) == 0 && word[length + 1] == '=') {
            return word + length + 2;
        }
    }
    return nullptr;
}

int main(int argc, char **argv) {
    const char *from_text = plusarg(argc, argv, "power_from_ns");
    const char *to_text = plusarg(argc, argv, "power_to_ns");
    const char *dump_name = plusarg(argc, argv, "power_vcd");
    if (!from_text || !to_text || !dump_name) {
        fprintf(stderr, "activity: +power_from_ns, +power_to_ns and +power_vcd are needed\n");
        return 2;
    }
    double from_ns = atof(from_text);
    double to_ns = atof(to_text);
    if (!(from_ns > 0.0 && to_ns > from_ns)) {
        fprintf(stderr, "activity: window %s to %s ns is empty\n", from_text, to_text);
        return 2;
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vactivity>(context.get());
    double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    uint64_t from = std::llround(from_ns * ticks_per_ns);
    uint64_t to = std::llround(to_ns * ticks_per_ns);

    // The dump opens at the first time slot in the window and closes at the
    // first one past it, so the file holds the window alone.
    VerilatedVcdC dump;
    bench->trace(&dump, 99);
    bool dumping = false;
    bool dumped = false;
    uint64_t opened = 0;
    while (!context->gotFinish()) {
        bench->eval();
        uint64_t now = context->time();
        if (!dumping && !dumped && now >= from) {
            dump.open(dump_name);
            dumping = true;
            opened = now;
        }
        if (dumping) {
            dump.dump(now);
            if (now >= to) {
                dump.close();
                dumping = false;
                dumped = true;
                printf("ACTIVITY_WINDOW %.3f %.3f\n", opened / ticks_per_ns, now / ticks_per_ns);
                fflush(stdout);
            }
        }
        if (!bench->eventsPending()) {
            break;
        }
        context->time(bench->nextTimeSlot());
    }
    bench->final();

    if (!dumped) {
        if (dumping) {
            dump.close();
        }
        fprintf(stderr, "activity: the run ended at %.3f ns, before the window closed at %.3f ns\n",
                context->time() / ticks_per_ns, to_ns);
        return 1;
    }
    return 0;
}
