// ============================================================================
// power_main.cpp : Testbench driver with a SAIF dump over one window
// ============================================================================

#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vrsp_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// commandArgsPlusMatch returns one shared buffer, so each value is copied before the next look-up
static std::string plus_value(VerilatedContext& context, const std::string& name) {
    const std::string prefix = name + "=";
    const std::string match = context.commandArgsPlusMatch(prefix.c_str());
    if (match.size() <= prefix.size() + 1) return "";
    return match.substr(prefix.size() + 1);
}

static unsigned long long in_ns(uint64_t time_ps) { return static_cast<unsigned long long>(time_ps / 1000); }

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    // Window
    const std::string saif_path = plus_value(*context, "saif");
    const std::string from_ns = plus_value(*context, "power_from_ns");
    const std::string to_ns = plus_value(*context, "power_to_ns");
    const uint64_t from_ps = std::strtoull(from_ns.c_str(), nullptr, 10) * 1000;
    const uint64_t to_ps = std::strtoull(to_ns.c_str(), nullptr, 10) * 1000;
    if (!saif_path.empty() && to_ps <= from_ps) {
        VL_PRINTF("POWER no window for the dump (+power_from_ns=%s +power_to_ns=%s)\n", from_ns.c_str(),
                  to_ns.c_str());
        return 2;
    }

    const std::unique_ptr<Vrsp_tb> top{new Vrsp_tb{context.get()}};
    VerilatedSaifC saif;
    bool dumping = false;
    bool closed = false;
    uint64_t opened_ps = 0;

    // Run to the verdict
    // The SAIF writer takes its DURATION and T0 from the dump time, so the dump is given the time since the
    // window opened. Absolute times would add the lead-in to every T0 and dilute every toggle rate.
    while (!context->gotFinish()) {
        top->eval();
        if (dumping) {
            saif.dump(context->time() - opened_ps);
            if (context->time() >= to_ps) {
                saif.close();
                dumping = false;
                closed = true;
                VL_PRINTF("POWER window to %llu ns, %llu ns dumped\n", in_ns(context->time()),
                          in_ns(context->time() - opened_ps));
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
        if (!saif_path.empty() && !dumping && !closed && context->time() >= from_ps) {
            top->trace(&saif, 99);
            saif.open(saif_path.c_str());
            opened_ps = context->time();
            dumping = true;
            VL_PRINTF("POWER window from %llu ns\n", in_ns(opened_ps));
        }
    }

    if (!saif_path.empty() && !closed) {
        VL_PRINTF("POWER run ended at %llu ns, before the window closed\n", in_ns(context->time()));
        return 1;
    }
    if (!context->gotFinish()) {
        VL_PRINTF("POWER run ended at %llu ns without $finish\n", in_ns(context->time()));
        return 1;
    }
    top->final();
    return 0;
}
